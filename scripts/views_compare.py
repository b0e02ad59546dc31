"""Interface slack of each Liberty view against the flat block (make views-check)."""

import argparse
import pathlib
import sys

GROUPS = ["phy_rx", "phy_tx", "ahb_in", "hresetn", "ahb_out", "scan_in", "scan_out", "dp_resetn"]
CHECKS = ["setup", "hold"]


def read_slacks(path):
    """{(group, check): slack in ps or None}, and the lines that could not be read."""
    slacks = {}
    unparsed = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "none":
            slacks[(words[0], words[1])] = None
            continue
        try:
            slacks[(words[0], words[1])] = float(words[2])
        except (IndexError, ValueError):
            unparsed.append(line)
    return slacks, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER")
    parser.add_argument("--views", default="", help="views folder, for the heading")
    args = parser.parse_args()

    rows = []
    failures = []
    for case in args.cases:
        sides = {}
        for side in ("flat", "view"):
            path = args.dir / case / f"{side}.txt"
            if not path.is_file():
                failures.append(f"{case}: {path} is missing")
                sides[side] = {}
                continue
            sides[side], unparsed = read_slacks(path)
            for line in unparsed:
                failures.append(f"{case}: unparsed line in {path}: {line}")
        for group in GROUPS:
            for check in CHECKS:
                key = (group, check)
                flat = sides["flat"].get(key, "missing")
                view = sides["view"].get(key, "missing")
                difference = ""
                verdict = "ok"
                if "missing" in (flat, view):
                    verdict = "FAIL"
                    failures.append(f"{case} {group} {check}: missing on the {'flat' if flat == 'missing' else 'view'} side")
                elif flat is None or view is None:
                    if flat is not view:
                        verdict = "FAIL"
                        failures.append(f"{case} {group} {check}: constrained on one side only")
                else:
                    difference = f"{view - flat:+.1f}"
                    if abs(view - flat) > args.tolerance:
                        verdict = "FAIL"
                        failures.append(f"{case} {group} {check}: view {view:.1f} ps, flat {flat:.1f} ps")
                shown = ["-" if value is None else value if isinstance(value, str) else f"{value:.1f}"
                         for value in (flat, view)]
                rows.append([case, group, check, *shown, difference, verdict])

    header = ["case", "group", "check", "flat (ps)", "view (ps)", "view - flat", "result"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Liberty views in {args.views} against the flat block, tolerance {args.tolerance:g} ps", ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    if failures:
        lines.append(f"VIEWS CHECK FAIL: {len(failures)} differences")
        lines.extend(f"  {failure}" for failure in failures)
    else:
        lines.append(f"VIEWS CHECK PASS: {len(rows)} group checks within {args.tolerance:g} ps")
    text = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
