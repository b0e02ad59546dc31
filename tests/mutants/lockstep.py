#!/usr/bin/env python3
"""Bench runs of mutated designs, compared with the design's own port by port."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--reference", required=True, help="bench binary of the design")
parser.add_argument("--mutant", action="append", default=[], metavar="NAME=BINARY")
parser.add_argument("--starts", nargs="+", type=int, default=[0, 1])
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
period = design["clocks"][0]["period_ns"]
plusargs = design["bench"]["plusargs"]
out = pathlib.Path(args.out)

builds = {"reference": args.reference}
for item in args.mutant:
    name, binary = item.split("=", 1)
    builds[name] = binary


def run_name(entry):
    return ",".join(word.lstrip("+") for word in entry.split())


def run(build, start, entry):
    log = out / build / f"start{start}_{run_name(entry).replace('=', '-').replace(',', '_')}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [builds[build], f"+verilator+seed+{args.seed}", f"+verilator+rand+reset+{start}", *entry.split(),
               *args.plusarg, f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        text = result.stdout
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\nLOCKSTEP time-out\n"
    log.write_text(text)
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return {
        "passed": verdicts == ["BENCH PASS"],
        "trace": [line for line in lines if line.startswith("TRACE ")],
        "environment": [line for line in lines if line.startswith("ENVIRONMENT ")],
    }


jobs = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for build in builds:
        for start in args.starts:
            for entry in plusargs:
                jobs[(build, start, entry)] = pool.submit(run, build, start, entry)
results = {key: job.result() for key, job in jobs.items()}

# Reference runs, with the injector's environment
failed = False
crossings = 0
lock_rises = 0
closest = 63
for start in args.starts:
    for entry in plusargs:
        reference = results[("reference", start, entry)]
        summaries = [line for line in reference["environment"] if " violations" in line]
        for line in reference["environment"]:
            match = re.search(r": (\d+) crossings, (\d+) lock rises, (\d+) violations, closest crossing (\d+)", line)
            if match:
                crossings += int(match.group(1))
                lock_rises += int(match.group(2))
                closest = min(closest, int(match.group(4)))
            else:
                print(line)
        trace_end = any(line.startswith("TRACE end ") for line in reference["trace"])
        if not reference["passed"] or not trace_end or len(summaries) != 4 \
                or any(", 0 violations," not in line for line in summaries):
            print(f"reference start {start} {run_name(entry)}: FAIL (bench, trace or environment)")
            failed = True
print(f"environment: {crossings} crossings and {lock_rises} lock rises checked over "
      f"{len(args.starts) * len(plusargs)} reference runs, closest crossing {closest} cycles after a boundary")

# Mutants against the reference
print(f"{'mutant':10} {'start':5} {'run':24} {'ports':30} bench")
for build in builds:
    if build == "reference":
        continue
    differing = 0
    for start in args.starts:
        for entry in plusargs:
            reference = results[("reference", start, entry)]["trace"]
            mutant = results[(build, start, entry)]
            same = mutant["trace"] == reference and bool(reference)
            if same:
                ports = "same"
            else:
                differing += 1
                first = next((i for i, (a, b) in enumerate(zip(reference, mutant["trace"])) if a != b),
                             min(len(reference), len(mutant["trace"])))
                where = reference[first].split()[1:3] if first < len(reference) else ["end"]
                ports = "differs by sample " + " at ".join(where)
            bench = "BENCH PASS" if mutant["passed"] else "BENCH FAIL"
            print(f"{build:10} {start:<5} {run_name(entry):24} {ports:30} {bench}")
    print(f"{build}: ports differ in {differing} of {len(args.starts) * len(plusargs)} runs")
    if differing:
        failed = True

sys.exit(1 if failed else 0)
