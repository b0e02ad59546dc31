#!/usr/bin/env python3
"""Copy a flat netlist with one scan flop broken, as a bad input for scripts/scan_sim."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--pin", choices=["SE", "SI"], required=True,
                    help="SE: scan enable tied low, so the flop captures D while shifting. "
                         "SI: scan input tied low, so the chain is cut")
parser.add_argument("--index", type=int, default=500, help="which scan flop in file order")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
flops = list(re.finditer(r"SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, flags=re.S))
if len(flops) <= arguments.index:
    sys.exit(f"only {len(flops)} scan flops")
flop = flops[arguments.index]
pins = flop.group(2)
broken, count = re.subn(rf"\.{arguments.pin}\((\\\S+\s|[^()]+)\)", f".{arguments.pin}(1'b0)", pins)
if count != 1:
    sys.exit(f"{flop.group(1).strip()} has no {arguments.pin} connection")
start, end = flop.span(2)
open(arguments.out, "w").write(text[:start] + broken + text[end:])
print(f"{flop.group(1).strip()}: {arguments.pin} tied low")
