#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist from scan_in to scan_out."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|\{[^}]*\}|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top=None):
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.module = None
        self.read(path, top)

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise NetlistError(f"{path}: no module")
        if top is None and len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
        chosen = [body for name, body in modules if top in (None, name)]
        if not chosen:
            raise NetlistError(f"{path}: no module {top}")
        self.module = modules[0][0] if top is None else top
        body = chosen[0].split(")", 1)[1] if ")" in chosen[0] else chosen[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                self.declare(declared)
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                name = f"assign {net_name(assigned.group(1))}"
                self.add_cell(name, "assign", {"A": net_name(assigned.group(2)),
                                               "Y": net_name(assigned.group(1))})
                continue
            instance = INSTANCE.match(statement)
            if instance:
                pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance.group(3))
                        if net and not net.startswith("{")}
                self.add_cell(net_name(instance.group(2)), instance.group(1), pins)
                continue
            raise NetlistError(f"cannot read statement: {statement[:120]}")

    def declare(self, match):
        kind = match.group(1)
        if kind == "wire":
            return
        names = [name.strip() for name in match.group(5).split(",") if name.strip()]
        for name in names:
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
                self.ports.setdefault(f"{name}[]", (kind, high, low))
            else:
                self.ports[name] = kind

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        # Only the cells that a chain can pass through need their pin direction.
        if SCAN_FLOP.match(master):
            return pin in ("QN", "Q")
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out")

    def width(self, bus):
        entry = self.ports.get(f"{bus}[]")
        if entry is None:
            raise NetlistError(f"no port {bus}")
        return abs(entry[1] - entry[2]) + 1


def chain_step(netlist, net, chain):
    """The one scan input or scan_out port that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, depth = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
            found.append(("port", current, inversions))
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif depth < 32 and pin == "A" and (BUFFER.match(master) or master == "assign"):
                pending.append((pins.get("Y"), inversions, depth + 1))
            elif depth < 32 and pin == "A" and INVERTER.match(master):
                pending.append((pins.get("Y"), inversions + 1, depth + 1))
    if not found:
        raise NetlistError(f"chain {chain}: net {net} reaches no scan input or scan_out")
    if len(found) > 1:
        ends = ", ".join(end for _, end, _ in found)
        raise NetlistError(f"chain {chain}: net {net} reaches more than one chain element ({ends})")
    return found[0]


def trace(netlist):
    """Chains as (index, flop names, inversion count), in scan_in order."""
    chains = []
    visited = {}
    for index in range(netlist.width("scan_in")):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            kind, end, path_inversions = chain_step(netlist, net, index)
            inversions += path_inversions
            if kind == "port":
                if end != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends on {end}")
                break
            if end in visited:
                raise NetlistError(f"chain {index} reaches {end}, already on chain {visited[end]}")
            visited[end] = index
            flops.append(end)
            master, pins = netlist.cells[end]
            net = pins.get("QN") or pins.get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {end} has no output connection")
            if "QN" in pins:
                inversions += 1
        chains.append((index, flops, inversions))
    off_chain = [name for name, (master, _) in netlist.cells.items()
                 if SCAN_FLOP.match(master) and name not in visited]
    if off_chain:
        listed = ", ".join(off_chain[:5])
        raise NetlistError(f"{len(off_chain)} scan flops are on no chain ({listed})")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    arguments = parser.parse_args()
    try:
        chains = trace(Netlist(arguments.netlist, arguments.top))
    except (NetlistError, OSError) as error:
        sys.exit(f"FAIL: {error}")
    for index, flops, inversions in chains:
        print(f"chain {index:2d} {len(flops):5d} flops, {inversions % 2 and 'inverting' or 'non-inverting'}")


if __name__ == "__main__":
    main()
