# Power of a sign-off run by group, with the macros' clock pins apart (openroad -python)
import argparse
import collections
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, type=Path, help="sign-off run folder, with report.json and power/")
parser.add_argument("--db", required=True, type=Path)
parser.add_argument("--saif", required=True, type=Path, help="activity of the same test on the RTL")
parser.add_argument("--limits", default=Path("signoff/rangeley_eia.limits.toml"), type=Path)
parser.add_argument("--liberty", default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"), type=Path)
parser.add_argument("--mode", default="gen4")
parser.add_argument("--label", help="run name for the table's title")
parser.add_argument("--out", required=True, type=Path, help="output prefix; writes PREFIX.txt and PREFIX.csv")
args = parser.parse_args()

TOLERANCE_MW = 0.1
MACRO_CLOCKS = {
    "fakeregfile_128x64": {"wclk": "clk_dp", "rclk": "hclk"},
    "fakeram_256x64": {"clk": "clk_dp"},
}
MACRO_KIND = {"fakeregfile_128x64": "capture bank", "fakeram_256x64": "pattern table"}
CLOCK_ROOTS = {"clk_dp": "u_clock_mux/", "hclk": "u_hclk_mux/"}
CLOCK_PORTS = ["clk_g4", "clk_g3", "hclk", "scan_clk"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    return path


def plain(name):
    return name.replace("\\", "")


# Sign-off's figures
report = json.loads(need(args.power / "report.json").read_text())
figures = report.get("figures", {})
if "power_mw" not in figures:
    fail(f"{args.power / 'report.json'}: no power_mw figure")
total_mw = float(figures["power_mw"])
power_check = report.get("checks", {}).get("power", {}).get("status")
if power_check != "pass":
    fail(f"{args.power / 'report.json'}: sign-off's power check is {power_check or 'missing'}")

# The database must be the one that sign-off measured, where its run lists it.
tail = "/".join(args.db.resolve().parts[-2:])
measured = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(tail)]
database_note = f"{args.db} is not among the run's inputs"
if measured:
    digest = hashlib.sha256(need(args.db).read_bytes()).hexdigest()
    if digest not in measured:
        fail(f"{args.db} is not the database of {args.power} (sha256 {digest[:12]})")
    database_note = f"{args.db} is the run's database (sha256 {digest[:12]})"

limits = tomllib.loads(need(args.limits).read_text())
stated_mw = limits.get("power", {}).get("macro_mw", {})
periods = {}
for clock in limits.get("timing", {}).get("clock", []):
    if args.mode in clock.get("modes", []):
        periods[clock["name"]] = clock["period_ns"]
for name in ("clk_dp", "hclk"):
    if name not in periods:
        fail(f"{args.limits}: no period for {name} in {args.mode}")


# Instance power
# Sign-off writes a header and one row an instance, and every row must parse.
table = need(args.power / "power" / "instances.tsv")
power_mw = {}
with open(table) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    columns = {name: index for index, name in enumerate(header)}
    name_column = next((columns[key] for key in ("instance", "name") if key in columns), None)
    unit_column = next(((columns[key], scale) for key, scale in (("total_mw", 1.0), ("total_w", 1e3), ("total_uw", 1e-3), ("power_mw", 1.0))
                        if key in columns), None)
    if name_column is None or unit_column is None:
        fail(f"{table}: no instance or total power column in the header ({', '.join(header)})")
    power_column, scale = unit_column
    for number, line in enumerate(stream, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"{table}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            value = float(fields[power_column]) * scale
        except ValueError:
            fail(f"{table}:{number}: no number in {header[power_column]} ({fields[power_column]!r})")
        if not math.isfinite(value):
            fail(f"{table}:{number}: {header[power_column]} is {fields[power_column]}")
        name = plain(fields[name_column])
        if name in power_mw:
            fail(f"{table}:{number}: {name} is listed twice")
        power_mw[name] = value
if not power_mw:
    fail(f"{table}: no instances")


# Activity
# A SAIF of Verilator or of a netlist simulation: instance paths are joined
# with / whether the levels were hierarchy or flattened names.
SAIF_TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
SAIF_FIELDS = {"T0", "T1", "TX", "TZ", "TC", "TB", "IG"}


def read_saif(path):
    duration = None
    scale = 1.0
    path_stack = []
    stack = []
    signals = {}
    tokens = []
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            if line.lstrip().startswith("//"):
                continue
            tokens.extend(SAIF_TOKEN.findall(line))
            index = 0
            # A group that runs on to the next line is kept for it.
            while index < len(tokens):
                token = tokens[index]
                if token == ")":
                    if not stack:
                        fail(f"{path}:{number}: ) outside any group")
                    if stack.pop() == "INSTANCE":
                        path_stack.pop()
                    index += 1
                    continue
                if token != "(":
                    index += 1
                    continue
                closing = tokens.index(")", index) if ")" in tokens[index:] else None
                if closing is None or index + 2 >= len(tokens):
                    break
                keyword = tokens[index + 1]
                if keyword == "INSTANCE":
                    path_stack.append(plain(tokens[index + 2].strip('"')))
                    stack.append("INSTANCE")
                    index += 3
                    continue
                if keyword in ("DURATION", "TIMESCALE"):
                    text = "".join(tokens[index + 2:closing])
                    match = re.fullmatch(r"([\d.eE+]+)(fs|ps|ns|us)?", text)
                    if match is None:
                        fail(f"{path}:{number}: {keyword} not parsed")
                    if keyword == "DURATION":
                        duration = float(match.group(1))
                    else:
                        scale = float(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2) or "ns"]
                    stack.append(keyword)
                    index = closing
                    continue
                if stack and stack[-1] in ("NET", "PORT") and keyword not in SAIF_FIELDS:
                    cursor = index + 2
                    fields = {}
                    while cursor + 3 < len(tokens) and tokens[cursor] == "(":
                        if tokens[cursor + 3] != ")" or tokens[cursor + 1] not in SAIF_FIELDS:
                            fail(f"{path}:{number}: signal {keyword} not parsed")
                        try:
                            fields[tokens[cursor + 1]] = float(tokens[cursor + 2])
                        except ValueError:
                            fail(f"{path}:{number}: signal {keyword} not parsed")
                        cursor += 4
                    if cursor >= len(tokens):
                        break
                    if tokens[cursor] != ")" or "T1" not in fields:
                        fail(f"{path}:{number}: signal {keyword} not parsed")
                    signals["/".join(path_stack + [plain(keyword)]).replace(".", "/")] = fields
                    index = cursor + 1
                    continue
                stack.append(keyword)
                index += 2
            tokens = tokens[index:]
    if stack or tokens:
        fail(f"{path}: ends inside a group")
    if duration is None or not signals:
        fail(f"{path}: no duration or no signals")
    return duration * scale, signals


def read_vcd(path, wanted):
    # Only the wanted bits are followed
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    timescale = 1.0
    path_stack = []
    codes = collections.defaultdict(list)
    number = 0
    with open(need(path)) as stream:
        header = []
        for number, line in enumerate(stream, start=1):
            header.extend(line.split())
            if "$enddefinitions" in header:
                break
        index = 0
        while index < len(header):
            word = header[index]
            closing = header.index("$end", index) if word.startswith("$") and word != "$end" else index
            body = header[index + 1:closing]
            if word == "$timescale":
                match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(body))
                if match is None:
                    fail(f"{path}: timescale not parsed")
                timescale = int(match.group(1)) * scale[match.group(2)]
            elif word == "$scope":
                path_stack.append(plain(body[1]))
            elif word == "$upscope":
                path_stack.pop()
            elif word == "$var":
                if len(body) < 4:
                    fail(f"{path}: $var {' '.join(body)} not parsed")
                width, code, name = int(body[1]), body[2], plain(body[3])
                bits = [None]
                if len(body) > 4 and body[4] != "$end":
                    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", body[4])
                    if match is None:
                        fail(f"{path}: $var {' '.join(body)} not parsed")
                    high = int(match.group(1))
                    low = int(match.group(2)) if match.group(2) else high
                    bits = list(range(min(low, high), max(low, high) + 1))
                # Bit positions count from the right of a value
                for position, bit in enumerate(sorted(bits, key=lambda b: -1 if b is None else b)):
                    key = "/".join(path_stack + [name if bit is None else f"{name}[{bit}]"]).replace(".", "/")
                    parts = key.split("/")
                    if "dut" in parts:
                        key = "/".join(parts[parts.index("dut") + 1:])
                    if wanted(key):
                        codes[code].append((key, position))
            index = closing + 1
        fields = {key: {"T0": 0.0, "T1": 0.0, "TX": 0.0, "TC": 0.0} for entries in codes.values() for key, _ in entries}
        state = {}
        since = {}
        now = start = None
        for number, line in enumerate(stream, start=number + 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                try:
                    now = float(line[1:]) * timescale
                except ValueError:
                    fail(f"{path}:{number}: time not parsed")
                start = now if start is None else start
                continue
            if head in "01xXzZ":
                value, code = head.lower(), line[1:]
            elif head in "bB":
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{path}:{number}: vector not parsed")
                value, code = parts[0][1:].lower(), parts[1]
            elif head in "rR":
                continue
            else:
                fail(f"{path}:{number}: line not parsed")
            if now is None:
                now = start = 0.0
            if code not in codes:
                continue
            for key, position in codes[code]:
                bit = value[-1 - position] if position < len(value) else ("0" if value[0] == "1" else value[0])
                previous = state.get(key)
                if previous is not None:
                    fields[key][{"0": "T0", "1": "T1"}.get(previous, "TX")] += now - since[key]
                    if {previous, bit} == {"0", "1"}:
                        fields[key]["TC"] += 1
                state[key] = bit
                since[key] = now
    if start is None or not fields:
        fail(f"{path}: no time or no wanted signals")
    for key, value in state.items():
        fields[key][{"0": "T0", "1": "T1"}.get(value, "TX")] += now - since[key]
    return now - start, fields


def find_activity(folder):
    found = sorted(p for p in (folder / "power").glob("*") if p.suffix in (".saif", ".vcd"))
    return found[0] if found else None


class Activity:
    def __init__(self, path, wanted=lambda key: True):
        self.path = path
        if path.suffix == ".vcd":
            self.duration_ps, signals = read_vcd(path, wanted)
        else:
            self.duration_ps, signals = read_saif(path)
        # The design's scope is cut off, so that RTL and netlist paths meet.
        self.signals = {}
        for key, fields in signals.items():
            parts = key.split("/")
            if "dut" in parts:
                parts = parts[parts.index("dut") + 1:]
            self.signals["/".join(parts)] = fields

    def share(self, key):
        fields = self.signals.get(key)
        if fields is None:
            return None
        time = sum(fields.get(state, 0.0) for state in ("T0", "T1", "TX", "TZ"))
        if time <= 0:
            fail(f"{self.path}: {key} has no time")
        return fields.get("T1", 0.0) / time

    def rate(self, key):
        fields = self.signals.get(key)
        return None if fields is None else fields.get("TC", 0.0) / (self.duration_ps * 1e-12)


sources = []
signoff_activity = find_activity(args.power)
WANTED = re.compile(r"u_macro/(wclk|rclk|clk|wen_in|ren_in|ce_in)$|u_injector/(round_state\[\d\]|busy)$|u_clock_mux/enable_g3$")
if signoff_activity is not None:
    sources.append(Activity(signoff_activity, lambda key: WANTED.search(key) is not None))
sources.append(Activity(args.saif))


def lookup(method, key):
    key = key.replace(".", "/")
    for source in sources:
        value = getattr(source, method)(key)
        if value is not None:
            return value, source.path
    return None, None


# Clock pin energy
# The kit's macros give each clock pin one energy on rise and on fall, for
# any slew; a table that depends on slew would need the pin's slew here.
def clock_pin_energy_pj(master, pin):
    text = need(args.liberty / f"{master}.lib").read_text()
    match = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(?:pin|bus)\s*\(" % re.escape(pin), text, re.S)
    if match is None:
        fail(f"{master}.lib: no pin {pin}")
    energies = []
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", match.group(1), re.S)
        if values is None:
            fail(f"{master}.lib: pin {pin} has no {edge}")
        numbers = {float(value) for value in values.group(1).split(",")}
        if len(numbers) != 1:
            fail(f"{master}.lib: {edge} of pin {pin} depends on slew")
        energies.append(numbers.pop())
    return energies


def leakage_mw(master):
    text = need(args.liberty / f"{master}.lib").read_text()
    match = re.search(r"(?<!\w)cell_leakage_power\s*:\s*([\d.eE+-]+)", text)
    unit = re.search(r"leakage_power_unit\s*:\s*\"1(nW|uW|mW)\"", text)
    if match is None or unit is None:
        fail(f"{master}.lib: no leakage")
    return float(match.group(1)) * {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]


# Database
tech = Tech()
design = Design(tech)
design.readDb(str(need(args.db)))
block = design.getBlock()
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
missing = sorted(set(power_mw) - set(instances))
if missing:
    fail(f"{len(missing)} instances of {table} are not in {args.db}, {missing[0]} first")


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None and not is_supply(iterm.getNet())]


def clock_cell(master):
    return master.startswith(("BUF", "INV", "CKINV"))


group_of = {}

# Macros
for name, inst in instances.items():
    if inst.getMaster().getName() in MACRO_CLOCKS:
        group_of[name] = ("macro", MACRO_KIND[inst.getMaster().getName()])

# Clock muxes and the buffers that feed them from the clock ports
for name in instances:
    for clock, prefix in CLOCK_ROOTS.items():
        if name.startswith(prefix):
            group_of[name] = ("clock", "muxes and source feeds")
for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"{args.db}: no clock port {port}")
    frontier = [bterm.getNet()]
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            name = plain(inst.getName())
            if iterm.isInputSignal() and clock_cell(inst.getMaster().getName()) and name not in group_of:
                group_of[name] = ("clock", "muxes and source feeds")
                frontier.extend(output_nets(inst))

# Clock trees, level 1 being the first cell below the mux
clock_levels = {}
register_clock = {}
leaves = collections.Counter()
for clock, prefix in CLOCK_ROOTS.items():
    roots = set()
    for name, inst in instances.items():
        if not name.startswith(prefix):
            continue
        for net in output_nets(inst):
            if any(not plain(iterm.getInst().getName()).startswith(prefix) for iterm in net.getITerms() if iterm.isInputSignal()):
                roots.add(net.getName())
    if len(roots) != 1:
        fail(f"{args.db}: {len(roots)} nets leave {prefix} where one clock root was expected")
    frontier = [(block.findNet(roots.pop()), 0)]
    while frontier:
        net, level = frontier.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = plain(inst.getName())
            master = inst.getMaster().getName()
            if name in group_of:
                if group_of[name][0] == "macro":
                    leaves[(clock, "macro")] += 1
                continue
            if clock_cell(master) or master.startswith("ICG"):
                kind = "gates" if master.startswith("ICG") else "level"
                group_of[name] = ("clock", f"{clock} {kind} {level + 1}" if kind == "level" else f"{clock} gates")
                clock_levels[name] = (clock, level + 1)
                frontier.extend((out, level + 1) for out in output_nets(inst))
            elif master.startswith(("DFF", "SDF")):
                leaves[(clock, "register")] += 1
                register_clock[name] = clock
            else:
                leaves[(clock, master)] += 1

# Everything else, by name and then by cell
HOLD_NAMES = (("eco_hold_", "hold ECO cells"), ("spare_hold_", "spares' hold cells"))
gated_clock_nets = set()
for name, inst in instances.items():
    if inst.getMaster().getName().startswith("ICG"):
        gated_clock_nets.update(net.getName() for net in output_nets(inst))


def register_group(name):
    # The register's path without bit indices, and lanes folded together
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"\[\d+\]", "[*]", base)
    base = re.sub(r"(\[\*\])+$", "", base)
    return base


register_of = {}
for name, inst in instances.items():
    if name in group_of:
        continue
    master = inst.getMaster().getName()
    if name.startswith("spare_g"):
        group_of[name] = ("spares", "spare groups")
    elif any(name.startswith(prefix) for prefix, _ in HOLD_NAMES):
        group_of[name] = ("hold", next(label for prefix, label in HOLD_NAMES if name.startswith(prefix)))
    elif master.startswith("HB"):
        group_of[name] = ("hold", "other delay cells (HB)")
    elif re.fullmatch(r"(.*/)?hold\d+", name):
        group_of[name] = ("hold", "flow's hold buffers")
    elif master.startswith(("DFF", "SDF")):
        clock_net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"), None)
        gated = clock_net is not None and clock_net.getName() in gated_clock_nets
        group_of[name] = ("registers", "behind a clock gate" if gated else "on the free clock")
        register_of[name] = (register_group(name), gated)
    elif master.startswith(("TAPCELL", "FILL", "DECAP")):
        group_of[name] = ("physical", "taps, fill and decap")
    else:
        group_of[name] = ("logic", "logic")


# Macro clock pins
# Each pin's edges come from the activity: the clocks run free in this
# release, but a test may change the rate on the way (passthrough ends in
# Gen 3), so the free clock's figure is only listed beside them.
macro_rows = collections.defaultdict(lambda: collections.Counter())
macro_checks = []
pin_rates = collections.defaultdict(list)
for name, inst in sorted(instances.items()):
    master = inst.getMaster().getName()
    if master not in MACRO_CLOCKS:
        continue
    if name not in power_mw:
        fail(f"{name}: macro missing from {table}")
    clock_mw = 0.0
    for pin, clock in MACRO_CLOCKS[master].items():
        rise, fall = clock_pin_energy_pj(master, pin)
        rate, source = lookup("rate", f"{name}/{pin}")
        if rate is None:
            fail(f"{name}/{pin}: no activity in {', '.join(str(s.path) for s in sources)}")
        pin_mw = rate / 2 * (rise + fall) * 1e-12 * 1e3
        free_mw = (rise + fall) * 1e-12 * 1e9 / periods[clock] * 1e3
        kind = MACRO_KIND[master]
        label = {"wclk": "write clock pins", "rclk": "read clock pins", "clk": "clock pins"}[pin]
        macro_rows[(kind, label)]["mw"] += pin_mw
        macro_rows[(kind, label)]["cells"] += 1
        pin_rates[(kind, label, clock)].append((rate, pin_mw, free_mw, source))
        clock_mw += pin_mw
    rest = power_mw[name] - clock_mw
    expected_rest = stated_mw.get(master, 0.0) + leakage_mw(master)
    macro_rows[(MACRO_KIND[master], "rest")]["mw"] += rest
    macro_rows[(MACRO_KIND[master], "rest")]["cells"] += 1
    macro_checks.append((name, master, power_mw[name], clock_mw, rest, expected_rest))
for name, master, total, clock_mw, rest, expected_rest in macro_checks:
    if rest < expected_rest - 0.01:
        fail(f"{name}: sign-off gives {total:.3f} mW, under its clock pins ({clock_mw:.3f}), stated power and leakage ({expected_rest:.3f})")


# Groups
rows = collections.OrderedDict()


def add(group, part, mw, cells):
    row = rows.setdefault((group, part), {"mw": 0.0, "cells": 0})
    row["mw"] += mw
    row["cells"] += cells


MACRO_ORDER = ["write clock pins", "read clock pins", "clock pins", "rest"]
for (kind, label), row in sorted(macro_rows.items(), key=lambda item: (item[0][0], MACRO_ORDER.index(item[0][1]))):
    add("macros", f"{kind}s, {label}", row["mw"], row["cells"])
by_group = collections.defaultdict(lambda: [0.0, 0])
for name, group in group_of.items():
    if group[0] == "macro":
        continue
    value = power_mw.get(name)
    if value is None:
        continue
    by_group[group][0] += value
    by_group[group][1] += 1


def level_key(item):
    group, part = item[0]
    tree = ["muxes", "clk_dp", "hclk"].index(part.split()[0]) if group == "clock" else 0
    match = re.search(r"level (\d+)$", part)
    return (tree, int(match.group(1)) if match else 99, part)


order = ["clock", "registers", "logic", "hold", "spares", "physical"]
for group in order:
    for (name, part), (mw, cells) in sorted(((k, v) for k, v in by_group.items() if k[0] == group), key=level_key):
        add(group, part, mw, cells)

listed = {name for name in power_mw if name in group_of}
unlisted = sorted(set(power_mw) - listed)
if unlisted:
    fail(f"{len(unlisted)} instances of {table} fell in no group, {unlisted[0]} first")
summed = sum(row["mw"] for row in rows.values())
if abs(summed - total_mw) > TOLERANCE_MW:
    fail(f"groups add up to {summed:.3f} mW, sign-off's total is {total_mw:.3f} mW")
not_in_table = sum(1 for name in instances if name not in power_mw and group_of.get(name, ("",))[0] != "physical")


# Workload shares
# One bank of a lane is written, and one bank of the block is read, in any
# cycle, so the banks' shares add up. A table round steps through four
# states (1 to 4); rounds and accesses together are bit 1 or bit 2 of the
# state, or the table's enable, because the enable covers the read state and
# the loads, which come only while the injector is idle.
def shares_of(keys):
    # Every figure of a sum comes from one activity file
    for source in sources:
        values = [source.share(key) for key in keys]
        if all(value is not None for value in values):
            return values, source.path
    fail(f"no activity file holds all of {', '.join(keys)}")


shares = []
lanes = sorted({int(m.group(1)) for name in instances for m in [re.match(r"u_lane\[(\d+)\]/", name)] if m})
banks = [f"u_lane[{lane}]/u_capture_bank[{bank}]/u_macro" for lane in lanes for bank in range(4)]
reads, read_source = shares_of([f"{macro}/ren_in" for macro in banks])
for lane in lanes:
    macros = [f"u_lane[{lane}]/u_capture_bank[{bank}]/u_macro" for bank in range(4)]
    writes, write_source = shares_of([f"{macro}/wen_in" for macro in macros])
    for bank in range(4):
        shares.append((f"lane {lane} bank {bank} write", writes[bank], write_source))
        shares.append((f"lane {lane} bank {bank} read", reads[4 * lanes.index(lane) + bank], read_source))
    shares.append((f"lane {lane} capture writing", sum(writes), write_source))
    shares.append((f"lane {lane} capture read-out", sum(reads[4 * lanes.index(lane):4 * lanes.index(lane) + 4]), read_source))
    injector = f"u_lane[{lane}]/u_datapath/u_injector"
    (enable, bit1, bit2, busy), source = shares_of([f"u_lane[{lane}]/u_pattern_table/u_macro/ce_in",
                                                   f"{injector}/round_state[1]", f"{injector}/round_state[2]", f"{injector}/busy"])
    shares.append((f"lane {lane} table enable", enable, source))
    shares.append((f"lane {lane} table rounds or accesses", bit1 + bit2 + enable, source))
    shares.append((f"lane {lane} injection run (busy)", busy, source))
shares.append(("capture read-out, whole block", sum(reads), read_source))
(gen3,), gen3_source = shares_of(["u_clock_mux/enable_g3"])
shares.append(("clk_dp on the Gen 3 branch", gen3, gen3_source))


# Report
title = f"Power by group, {args.label or args.power.name}: {total_mw:.3f} mW (sign-off power_mw)"
lines = [title, "=" * len(title), "",
         f"{'group':<10} {'part':<44} {'cells':>7} {'mW':>9} {'share':>7}"]
for (group, part), row in rows.items():
    lines.append(f"{group:<10} {part:<44} {row['cells']:>7} {row['mw']:>9.3f} {100 * row['mw'] / total_mw:>6.1f}%")
group_totals = collections.OrderedDict()
for (group, part), row in rows.items():
    group_totals[group] = group_totals.get(group, 0.0) + row["mw"]
lines += ["", "Totals"]
for group, mw in group_totals.items():
    lines.append(f"{group:<10} {mw:>9.3f} mW {100 * mw / total_mw:>6.1f}%")
lines.append(f"{'sum':<10} {summed:>9.3f} mW, sign-off {total_mw:.3f} mW, difference {summed - total_mw:+.4f} mW")
lines.append(f"{len(power_mw)} instances in {table}; {not_in_table} cells of the database outside it, taps and fill aside")
lines.append(database_note)

lines += ["", "Macro clock pins: edges a second from the activity, times the Liberty energy of each edge"]
for (kind, label, clock), entries in sorted(pin_rates.items()):
    rates = [entry[0] for entry in entries]
    lines.append(f"{kind}s, {label} ({clock}): {len(entries)} pins, {min(rates):.5g} to {max(rates):.5g} edges/s, "
                 f"{sum(entry[1] for entry in entries):.3f} mW; free {clock} {sum(entry[2] for entry in entries):.3f} mW; "
                 f"from {entries[0][3]}")
macro_sum = sum(check[2] for check in macro_checks)
stated_sum = sum(stated_mw.get(check[1], 0.0) for check in macro_checks)
if "macro_power_mw" in figures:
    lines += ["", f"Macros in the table: {macro_sum:.3f} mW, {macro_sum - stated_sum:.3f} mW without the stated power; "
                  f"sign-off's macro_power_mw {float(figures['macro_power_mw']):.3f} mW"]
lines += ["", "Macros (rest = sign-off's figure less the clock pins; stated+leak = stated power and Liberty leakage)",
          f"{'instance':<44} {'signoff mW':>10} {'pins mW':>8} {'rest mW':>8} {'stated+leak':>11}"]
for name, master, total, clock_mw, rest, expected_rest in macro_checks:
    lines.append(f"{name:<44} {total:>10.3f} {clock_mw:>8.3f} {rest:>8.3f} {expected_rest:>11.3f}")

dummy = collections.defaultdict(list)
for name, (clock, level) in clock_levels.items():
    if re.fullmatch(r"clkload\d+", name):
        dummy[(clock, level)].append(power_mw.get(name, 0.0))
lines += ["", "Dummy loads of the tree (clkload, counted in their levels)"]
for (clock, level), values in sorted(dummy.items()):
    lines.append(f"{clock:<8} level {level:<3} {len(values):>6} cells {sum(values):>9.3f} mW")
lines += ["", "Clock tree leaves"]
for (clock, kind), count in sorted(leaves.items()):
    lines.append(f"{clock:<8} {kind:<24} {count:>7}")

# Register data activity
# Each group's bits are found in the RTL's activity by their path with every
# index folded, so a group's rate is the mean over its bits, in toggles a
# cycle of its clock.
rtl_toggles = collections.defaultdict(lambda: [0.0, 0])
for key, fields in sources[-1].signals.items():
    folded = re.sub(r"(\[\*\])+$", "", re.sub(r"\[\d+\]", "[*]", key))
    rtl_toggles[folded][0] += fields.get("TC", 0.0)
    rtl_toggles[folded][1] += 1
register_power = collections.defaultdict(lambda: {"mw": 0.0, "cells": 0, "gated": 0, "clock": set()})
for name, (key, gated) in register_of.items():
    if name in power_mw:
        row = register_power[key]
        row["mw"] += power_mw[name]
        row["cells"] += 1
        row["gated"] += gated
        row["clock"].add(register_clock.get(name, "none"))
lines += ["", "Register groups, highest power first (toggles: the RTL's, a bit a cycle)",
          f"{'register':<64} {'clock':<7} {'cells':>6} {'gated':>6} {'mW':>8} {'uW/cell':>8} {'toggles':>8}"]
register_csv = []
for key, row in sorted(register_power.items(), key=lambda item: -item[1]["mw"]):
    clock = "/".join(sorted(row["clock"]))
    toggles = rtl_toggles.get(key.replace(".", "/"))
    rate = ""
    if toggles and clock in periods:
        cycles = sources[-1].duration_ps * 1e-3 / periods[clock]
        rate = f"{toggles[0] / toggles[1] / cycles:.4f}"
    register_csv.append([key, clock, row["cells"], row["gated"], f"{row['mw']:.4f}", rate])
    if len(register_csv) <= 60:
        lines.append(f"{key:<64} {clock:<7} {row['cells']:>6} {row['gated']:>6} {row['mw']:>8.3f} "
                     f"{1000 * row['mw'] / row['cells']:>8.2f} {rate or '-':>8}")

lines += ["", "Workload shares (time high)"]
for label, value, source in shares:
    lines.append(f"{label:<44} {100 * value:>7.3f}%   {source}")
lines += ["", "Activity: " + ", ".join(f"{s.path} ({s.duration_ps * 1e-3:.1f} ns)" for s in sources)]
text = "\n".join(lines) + "\n"

args.out.parent.mkdir(parents=True, exist_ok=True)
Path(f"{args.out}.txt").write_text(text)
with open(f"{args.out}.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["group", "part", "cells", "mw", "share_pct"])
    for (group, part), row in rows.items():
        writer.writerow([group, part, row["cells"], f"{row['mw']:.4f}", f"{100 * row['mw'] / total_mw:.2f}"])
    writer.writerow(["total", "sign-off power_mw", len(power_mw), f"{total_mw:.4f}", "100.00"])
    for label, value, source in shares:
        writer.writerow(["share", label, "", "", f"{100 * value:.3f}"])
with open(f"{args.out}_registers.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["register", "clock", "cells", "gated", "mw", "toggles_per_cycle"])
    writer.writerows(register_csv)
print(text, end="")
