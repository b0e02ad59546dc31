#!/usr/bin/env python3
"""Copy the synthesized netlist with one flop fed from its own QN, so an unknown start never clears."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--module", default="lane_0")
parser.add_argument("--flop", default="tx_valid$", help="start of the flop's instance name")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
module = re.search(rf"\bmodule\s+{re.escape(arguments.module)}\s*\(.*?\bendmodule\b", text, flags=re.S)
if module is None:
    sys.exit(f"no module {arguments.module}")
pattern = rf"DFF\w+\s+\\?{re.escape(arguments.flop)}\S*\s*\((.*?)\);"
flop = re.search(pattern, module.group(0), flags=re.S)
if flop is None:
    sys.exit(f"no flop {arguments.flop} in {arguments.module}")
pins = flop.group(1)
output = re.search(r"\.QN\(([^()]+)\)", pins)
broken, count = re.subn(r"\.D\(([^()]+)\)", f".D({output.group(1)})", pins)
if output is None or count != 1:
    sys.exit("flop without D and QN")
start = module.start() + flop.start(1)
end = module.start() + flop.end(1)
open(arguments.out, "w").write(text[:start] + broken + text[end:])
print(f"{arguments.module} {flop.group(0).split('(')[0].split()[-1]}: D tied to QN")
