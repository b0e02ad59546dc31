#!/usr/bin/env python3
"""Injector with a second head builder taken from a mutated copy."""

import argparse
import re
import sys

HEAD_BEGIN = "  // Head of the next codeword\n"
HEAD_END = "  // Ranges of the current codeword's events"
HEAD_PORT = "  output logic [55:0] head_trits,\n"
PAIR_PORTS = """  output logic [47:0] mutant_head_symbols,
  output logic [55:0] mutant_head_trits,
  output logic        head_building_out,
  output logic        mutant_head_building_out,
  output logic [3:0]  head_step_out,
  output logic [3:0]  mutant_head_step_out,
  output logic        abort_out,
"""
PAIR_OUTPUTS = """  assign head_building_out = head_building;
  assign mutant_head_building_out = mutant_head_building;
  assign head_step_out = head_step;
  assign mutant_head_step_out = mutant_head_step;
  assign abort_out = abort_now;

endmodule
"""


def split(text, name):
    start = text.find(HEAD_BEGIN)
    end = text.find(HEAD_END)
    if start < 0 or end < start:
        sys.exit(f"{name}: no head section")
    return text[:start], text[start:end], text[end:]


parser = argparse.ArgumentParser()
parser.add_argument("original")
parser.add_argument("mutant")
parser.add_argument("--out", required=True)
args = parser.parse_args()

original = open(args.original).read()
mutant = open(args.mutant).read()
before, head, after = split(original, args.original)
mutant_before, mutant_head, mutant_after = split(mutant, args.mutant)

# The pair shares everything outside the head section, so the mutation must
# lie inside it and nothing outside may read the head builder's own names.
if (before, after) != (mutant_before, mutant_after):
    sys.exit(f"{args.mutant}: changes outside the head section")
if head == mutant_head:
    sys.exit(f"{args.mutant}: the head section is unchanged")
read_outside = set(re.findall(r"\bhead_\w+", before + after)) - {"head_symbols", "head_trits"}
if read_outside:
    sys.exit(f"{args.original}: read outside the head section: {' '.join(sorted(read_outside))}")

# Pair module
if before.count("module injector\n") != 1 or before.count(HEAD_PORT) != 1 or not after.rstrip().endswith("endmodule"):
    sys.exit(f"{args.original}: module header or end not found")
before = before.replace("module injector\n", "module injector_pair\n")
before = before.replace(HEAD_PORT, HEAD_PORT + PAIR_PORTS)
after = after.rstrip()[: -len("endmodule")] + PAIR_OUTPUTS
second = re.sub(r"\bhead_", "mutant_head_", mutant_head)

with open(args.out, "w") as out:
    out.write(before + head + second + after)
