#!/usr/bin/env python3
"""Four-state reset simulation of a netlist in Icarus: no control output unknown after reset."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

import seed_flops

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xsim_tb.sv")
TOP = "rangeley_eia"
INSTANCE = "reset_xsim_tb.dut"
SEED_MODULE = "reset_xsim_start"
CONTROL_OUTPUTS = ["ahb_hreadyout", "ahb_hresp", "trig_out", "phy_tx0_valid", "phy_tx1_valid",
                   "phy_tx2_valid", "phy_tx3_valid", "scan_out"]
DATA_OUTPUTS = ["ahb_hrdata", "phy_tx0_data", "phy_tx1_data", "phy_tx2_data", "phy_tx3_data"]

# Flops without a reset
# The clock mux flops and the select age counter have no reset on purpose.
# In silicon they settle from any start state, but in simulation an x never
# clears through them. So they get a 0 or 1 at their output at time 0, and
# again whenever they turn x before the check time, because the rate register
# and sequence state that feed them stay x until the dp reset has passed its
# synchronizer and the rate register has taken its reset.
# Every other flop and memory starts at x. A path is the instance names joined
# by "/" without escapes, so the hierarchical and flat netlists match alike.
RESETLESS_FLOPS = [
    ("clock mux", r"^u_clock_mux/"),
    ("select age", r"^u_rate_control/.*select_age"),
]
RANDOM_SEEDS = [1, 2]


def fail(message):
    print(f"XSIM FAIL: {message}")
    sys.exit(1)


def top_outputs(path):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if module is None:
        fail(f"{path} has no module {TOP}")
    return set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?\\?([\w$]+)\s*;", module.group(1), flags=re.M))


def starts(count):
    """Start values of the seeded flops and the plusargs for their later values, by start."""
    result = {"zero": ([0] * count, ["+later=0"]), "one": ([1] * count, ["+later=1"])}
    for seed in RANDOM_SEEDS:
        generator = random.Random(seed)
        result[f"random{seed}"] = ([generator.getrandbits(1) for _ in range(count)],
                                   ["+later=random", f"+later_seed={seed}"])
    return result


def run_start(binary, name, values, later, out, timeout):
    """One simulation, with its result lines prefixed by the name of the start."""
    bits = "".join(str(value) for value in reversed(values))
    log_path = os.path.join(out, f"{name}.log")
    try:
        result = subprocess.run(["vvp", "-n", binary, f"+start_values={bits}", *later], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{name} FAIL: vvp did not finish in {timeout} s")
        return False, {}
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    for line in output.splitlines():
        print(f"{name} {line}")

    results = dict(re.findall(r"^(\w+) (PASS|FAIL)", output, flags=re.M))
    problems = []
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    absent = [output_name for output_name in CONTROL_OUTPUTS if output_name not in results]
    if absent:
        problems.append(f"no result for {', '.join(absent)}")
    if not re.search(r"^XSIM PASS", output, flags=re.M):
        problems.append("the testbench reported no pass")
    problems += re.findall(r"^XSIM FAIL: (.*)$", output, flags=re.M)
    for problem in problems:
        print(f"{name} FAIL: {problem}")
    return not problems, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models from scripts/scan_sim/liberty_models.py")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in [arguments.netlist, arguments.cells, TESTBENCH] + arguments.macros:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(arguments.out, exist_ok=True)

    # An output that is neither checked nor a data bus would go unseen.
    outputs = top_outputs(arguments.netlist)
    if not outputs:
        fail(f"no outputs of {TOP} read from {arguments.netlist}")
    unclassified = sorted(outputs - set(CONTROL_OUTPUTS) - set(DATA_OUTPUTS))
    if unclassified:
        fail(f"outputs neither checked nor data: {', '.join(unclassified)}")
    missing = sorted(set(CONTROL_OUTPUTS + DATA_OUTPUTS) - outputs)
    if missing:
        fail(f"outputs missing from the netlist: {', '.join(missing)}")

    # Seeded flops
    started = time.time()
    try:
        cells, flop_outputs = seed_flops.seedable_cells(open(arguments.cells).read())
        flops = seed_flops.netlist_flops(open(arguments.netlist).read(), TOP, flop_outputs)
    except seed_flops.SeedError as error:
        fail(str(error))
    print(f"{len(flops)} flops in {arguments.netlist}")
    seeded = []
    for name, pattern in RESETLESS_FLOPS:
        matched = [flop for flop in flops if re.search(pattern, flop[0]) and flop not in seeded]
        print(f"{name} ({pattern}): {len(matched)} flops seeded")
        if not matched:
            fail(f"pattern {pattern} matches no flop")
        seeded += matched
    seeded.sort()
    seeded_cells = os.path.join(arguments.out, "seeded_cells.v")
    open(seeded_cells, "w").write(cells)
    seed_module = os.path.join(arguments.out, "seed_start.v")
    open(seed_module, "w").write(seed_flops.seed_module(SEED_MODULE, INSTANCE, "reset_xsim_tb.CHECK_FROM",
                                                        seeded, flop_outputs, arguments.netlist))
    with open(os.path.join(arguments.out, "seeded_flops.txt"), "w") as listing:
        listing.writelines(f"{index} {path}\n" for index, (path, _, _) in enumerate(seeded))

    # Build
    binary = os.path.join(arguments.out, "reset_xsim.vvp")
    build_log = os.path.join(arguments.out, "build.log")
    build = ["iverilog", "-g2012", "-o", binary, "-s", "reset_xsim_tb", "-s", SEED_MODULE,
             seeded_cells, *arguments.macros, arguments.netlist, TESTBENCH, seed_module]
    with open(build_log, "w") as log:
        log.write(" ".join(build) + "\n")
        log.flush()
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(build_log).read()[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {build_log}")
    print(f"built in {time.time() - started:.0f} s")

    # Starts
    runs = starts(len(seeded))
    passed = []
    results = {}
    for name, (values, later) in runs.items():
        run_started = time.time()
        print(f"{name}: {sum(values)} of {len(values)} seeded flops start at 1, {' '.join(later)}")
        start_passed, results[name] = run_start(binary, name, values, later, arguments.out, arguments.timeout)
        print(f"{name} {'PASS' if start_passed else 'FAIL'} in {time.time() - run_started:.0f} s")
        if start_passed:
            passed.append(name)

    # Summary
    for output_name in CONTROL_OUTPUTS:
        output_passes = sum(results[name].get(output_name) == "PASS" for name in runs)
        print(f"{output_name} {'PASS' if output_passes == len(runs) else 'FAIL'}, "
              f"known after reset in {output_passes} of {len(runs)} starts")
    print(f"finished in {time.time() - started:.0f} s")
    if len(passed) != len(runs):
        fail(f"{len(runs) - len(passed)} of {len(runs)} starts failed")
    print(f"XSIM PASS: {len(runs)} starts of {len(seeded)} seeded flops")


if __name__ == "__main__":
    main()
