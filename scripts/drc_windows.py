#!/usr/bin/env python3
"""Which of the die's DRC windows some draws of sign-off's deck covered.

Sign-off runs its deck on a sample of the die's 20 by 20 windows and writes
each as window*.gds in its drc folder. This script reads the folders of
several draws (the run's own and --seed runs), places each window by the
centre of its layer 1/0 shapes, and counts the distinct windows, and the
spare groups of a spare check report (scripts/spare_check.py) whose centre
lies in one of them. It counts coverage only; it judges no rule.

Run with $PYTHON_EXE, which has the klayout module:
  $PYTHON_EXE scripts/drc_windows.py --die 241.92 153.36 \
      --groups build/spares/spare_check.txt DRC_DIR [DRC_DIR ...]
"""
import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--grid", type=int, default=20)
parser.add_argument("--groups", type=pathlib.Path)
parser.add_argument("folders", nargs="+", type=pathlib.Path)
args = parser.parse_args()

width = args.die[0] / args.grid
height = args.die[1] / args.grid


def window_of(x, y):
    return int(x // width), int(y // height)


union = set()
for folder in args.folders:
    files = sorted(folder.glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window*.gds in {folder}")
    seen = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        layer = layout.find_layer(1, 0)
        if layer is None:
            sys.exit(f"drc_windows: {path} has no layer 1/0")
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox()
        if box.empty():
            print(f"{path.name}: no layer 1/0 shapes, not placed")
            continue
        centre = box.to_dtype(layout.dbu).center()
        seen.add(window_of(centre.x, centre.y))
    print(f"{folder}: {len(files)} windows, {len(seen)} placed")
    union |= seen
print(f"distinct windows: {len(union)} of {args.grid * args.grid}")

if args.groups:
    groups = []
    for line in args.groups.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].startswith("spare_g"):
            groups.append((fields[0], float(fields[1]), float(fields[2])))
    if not groups:
        sys.exit(f"drc_windows: no group lines in {args.groups}")
    inside = [name for name, x, y in groups if window_of(x, y) in union]
    print(f"spare groups: {len(groups)}, centre in a drawn window: {len(inside)}")
