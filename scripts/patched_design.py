# design.json for a patched copy of the RTL and testbench
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--out", required=True)
parser.add_argument("--runs", nargs="+", help="bench plusargs, one entry a run, in place of design.json's")
args = parser.parse_args()

with open(args.design) as f:
    design = json.load(f)


def moved(path):
    copy = os.path.join(args.source, path)
    if not os.path.exists(copy):
        raise SystemExit(f"patched_design: {copy} is missing")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if args.runs:
    design["bench"]["plusargs"] = args.runs
with open(args.out, "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
