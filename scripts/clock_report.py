#!/usr/bin/env python3
"""clk_dp insertion, skew, PHY register match and SLVT share on a database with a built tree."""

import argparse
import csv
import glob
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_PARTS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
CLOCK_OF_MODE = {"gen4": "clk_dp", "gen3": "clk_dp", "shift": "scan_clk"}


class Missing(Exception):
    pass


def mended(path, folder):
    """A copy of a SEQ library in which a held-open ICG still passes the clock. The kit gives the GCLK
    falling arc a condition that disables the default arc once ENA or SE is held high, so in shift
    the registers behind the gates would lose their clock."""
    text = Path(path).read_text(errors="replace")
    text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    copy = folder / Path(path).name
    copy.write_text(text)
    return str(copy)


def libraries(corner, folder):
    found = []
    folder.mkdir(parents=True, exist_ok=True)
    for flavour in ("RVT", "LVT", "SLVT"):
        for part, date in LIBRARY_PARTS:
            hits = glob.glob(str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{date}.lib*"))
            if len(hits) != 1:
                raise Missing(f"no single Liberty file for {part} {flavour} {corner}")
            found.append(mended(hits[0], folder) if part == "SEQ" else hits[0])
    # The macros have a typical view only, which every corner uses.
    found += [str(PLATFORM / "lib" / "NLDM" / f"{name}.lib") for name in MACROS]
    return found


def spef_of(args, corner):
    """The corner's SPEF in the folder given, as signoff leaves them (CORNER.spef), or none for estimates."""
    if args.spef_dir is None:
        return ""
    path = args.spef_dir / f"{corner}.spef"
    if not path.is_file():
        raise Missing(f"no {path}")
    return str(path.resolve())


def measure(args, libs, mode, corner):
    log = args.out / f"{mode}_{corner}.log"
    env = dict(os.environ, TMPDIR="/tmp",
               CLOCK_REPORT_ODB=str(args.odb), CLOCK_REPORT_SPEF=spef_of(args, corner),
               CLOCK_REPORT_SDC=str(ROOT / "constraints" / f"{mode}.sdc"), CLOCK_REPORT_ROOT=args.root,
               CLOCK_REPORT_MODE=mode, CLOCK_REPORT_CORNER=corner, CLOCK_REPORT_CLOCK=CLOCK_OF_MODE[mode],
               CLOCK_REPORT_LIBS=" ".join(libs[corner]))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "clock_report.tcl")]
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if done.returncode:
        raise Missing(f"{mode} {corner}: openroad stopped with {done.returncode}, see {log}")
    return parse(text, mode, corner, log)


def parse(text, mode, corner, log):
    """The sinks and cell counts of one run. A run that lacks a section, or ends early, is no result."""
    sections = {line.split()[1] for line in text.splitlines() if line.startswith("CLOCK_REPORT_SECTION")}
    if not {"sinks", "cells"} <= sections or "CLOCK_REPORT_END" not in text:
        raise Missing(f"{mode} {corner}: the report lacks a section, see {log}")
    result = {"sinks": [], "wrong": [], "other": [], "unreached": [], "bare": [], "cells": None, "root": None,
              "parasitics": None}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "CLOCK_REPORT_SINK":
            result["sinks"].append((words[1], words[2], float(words[3]), float(words[4])))
        elif words[0] == "CLOCK_REPORT_WRONG":
            result["wrong"].append(" ".join(words[1:]))
        elif words[0] == "CLOCK_REPORT_OTHER":
            result["other"].append(words[1])
        elif words[0] == "CLOCK_REPORT_UNREACHED":
            result["unreached"].append(words[1])
        elif words[0] == "CLOCK_REPORT_BARE":
            result["bare"].append(words[1])
        elif words[0] == "CLOCK_REPORT_PARASITICS":
            result["parasitics"] = words[1]
        elif words[0] == "CLOCK_REPORT_ROOT":
            result["root"] = float(words[1])
        elif words[0] == "CLOCK_REPORT_CELLS":
            result["cells"] = (int(words[1]), int(words[2]))
    if result["root"] is None or result["cells"] is None or result["parasitics"] is None:
        raise Missing(f"{mode} {corner}: the report lacks the root arrival, the cell count or the parasitics, see {log}")
    if not result["sinks"]:
        raise Missing(f"{mode} {corner}: no sink of {CLOCK_OF_MODE[mode]} below the clock mux, see {log}")
    if result["bare"]:
        raise Missing(f"{mode} {corner}: {len(result['bare'])} clock tree nets have no parasitics in the SPEF, "
                      f"such as {result['bare'][0]}, see {log}")
    if not any(sink[1] == "phy" for sink in result["sinks"]):
        raise Missing(f"{mode} {corner}: no PHY port register among the sinks, see {log}")
    return result


def spread(values):
    return min(values), statistics.mean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars="@")
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "flow" / "final.odb")
    parser.add_argument("--spef-dir", type=Path, help="a folder with CORNER.spef of the routed database; "
                        "without it the parasitics are estimated from placement")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "clock_check")
    parser.add_argument("--modes", nargs="+", default=["gen4", "gen3", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--root", default="u_clock_mux/u_or/Y", help="the clock mux output pin")
    parser.add_argument("--skew-ps", type=float, default=80.0)
    parser.add_argument("--insertion-ps", type=float, default=350.0)
    parser.add_argument("--match-ps", type=float, default=20.0)
    parser.add_argument("--slvt-pct", type=float, default=32.0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.odb = args.odb.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.odb.is_file():
        sys.exit(f"clock_report: no database {args.odb}")
    if "gen4" not in args.modes or "gen3" not in args.modes:
        sys.exit("clock_report: the PHY register match needs both gen4 and gen3")

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    try:
        libs = {corner: libraries(corner, args.out / "liberty") for corner in args.corners}
        with ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
            results = dict(zip(runs, pool.map(lambda run: measure(args, libs, *run), runs)))
    except Missing as error:
        sys.exit(f"clock_report: {error}")

    lines, misses, rows = [], [], []

    def judge(mode, corner, figure, value, limit):
        verdict = "ok" if value <= limit else "OVER"
        rows.append([mode, corner, figure, f"{value:.1f}", f"{limit:g}", verdict])
        if verdict == "OVER":
            where = " ".join(part for part in (mode, corner) if part != "all")
            misses.append(f"{where} {figure} {value:.1f} (target {limit:g})".strip())

    source = f"parasitics from {args.spef_dir}/CORNER.spef" if args.spef_dir else "parasitics estimated from placement"
    lines.append(f"clk_dp tree of {args.odb.name}, {source}, arrivals in ps from the source clock pin")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'sinks':>6} {'root':>6} {'reg min':>8} {'reg mean':>8} {'reg max':>8} "
                 f"{'mac min':>8} {'mac mean':>8} {'mac max':>8} {'skew':>6} {'phy regs':>8} {'phy mean':>8}")
    phy_means = {}
    for (mode, corner), result in results.items():
        late = [sink[2] for sink in result["sinks"]]
        registers = [sink[2] for sink in result["sinks"] if sink[1] in ("register", "phy")]
        macros = [sink[2] for sink in result["sinks"] if sink[1] == "macro"] or [float("nan")]
        phy = [sink[2] for sink in result["sinks"] if sink[1] == "phy"]
        phy_means[mode, corner] = statistics.mean(phy)
        low, mean, high = spread(registers)
        skew = max(late) - min(late)
        lines.append(f"{mode:6} {corner:6} {len(late):6d} {result['root']:6.1f} {low:8.1f} {mean:8.1f} {high:8.1f} "
                     f"{min(macros):8.1f} {statistics.mean(macros):8.1f} {max(macros):8.1f} {skew:6.1f} "
                     f"{len(phy):8d} {phy_means[mode, corner]:8.1f}")
        judge(mode, corner, "skew_ps", skew, args.skew_ps)
        judge(mode, corner, "insertion_ps", max(late), args.insertion_ps)
        if result["wrong"]:
            misses.append(f"{mode} {corner}: {len(result['wrong'])} sinks not on {CLOCK_OF_MODE[mode]} alone, "
                          f"such as {result['wrong'][0]}")
        if result["other"]:
            misses.append(f"{mode} {corner}: the tree reaches {len(result['other'])} pins that are no sink, "
                          f"such as {result['other'][0]}")

    lines.append("")
    lines.append(f"{'corner':6} {'gen4 phy':>9} {'gen3 phy':>9} {'difference':>10}")
    for corner in args.corners:
        difference = phy_means["gen4", corner] - phy_means["gen3", corner]
        lines.append(f"{corner:6} {phy_means['gen4', corner]:9.1f} {phy_means['gen3', corner]:9.1f} {difference:10.1f}")
        judge("gen4-gen3", corner, "phy_match_ps", abs(difference), args.match_ps)

    # PHY pins whose first register sits behind logic, such as each valid
    # input's reset gate, have no port register and stay out of the match.
    unreached = next(iter(results.values()))["unreached"]
    if unreached:
        lines.append(f"{len(unreached)} PHY pins reach no register through buffers and inverters alone, "
                     f"such as {unreached[0]}")

    total, slvt = next(iter(results.values()))["cells"]
    share = 100.0 * slvt / total if total else float("nan")
    lines.append("")
    lines.append(f"SLVT {slvt} of {total} cells, {share:.1f}%")
    judge("all", "all", "slvt_pct", share, args.slvt_pct)

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses] or ["PASS"]
    report = "\n".join(lines) + "\n"
    (args.out / "clock_report.txt").write_text(report)
    with open(args.out / "clock_report.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mode", "corner", "figure", "value", "limit", "verdict"])
        writer.writerows(rows)
    print(report, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
