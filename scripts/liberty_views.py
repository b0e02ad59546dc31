#!/usr/bin/env python3
"""Write the late and early Liberty views of the block from its timing model.

flow/views.tcl writes the model with write_timing_model and, from the same
session, a list of what the model cannot hold:

  load FF                                the outputs' load in the constraints
  arrival PIN rise|fall LATEST EARLIEST  an output's arrivals at that load
  latency PIN CLOCK rise|fall PS         an input bounded with
                                         -ignore_clock_latency: its greatest
                                         data delay plus setup time

Each output delay table (cell_rise or cell_fall of a rising_edge or
falling_edge arc) is moved as a whole so that, interpolated at the load, it
gives the latest arrival in the late view (for setup) and the earliest in
the early view (for hold). Each latency patch is written into the pin's
setup_rising constraint for that clock and data edge, in both views. The
early view gets its own library name (NAME_min).

The script stops if an output arc has no arrival, a patch finds no arc, an
output has delay arcs from more than one clock, a table is not indexed by
load alone, or a latency patch meets a constraint that is not a scalar.
"""

import argparse
import re

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)'
                   r'\(([^)]*)\)\s*\{\s*$')
INDEX = re.compile(r'^\s*index_(\d)\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^\s*values\(')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*)(\w+)(\s*\)\s*\{\s*)$')

DELAY_TYPES = {'rising_edge', 'falling_edge'}


def read_patches(path):
    load = None
    arrivals = {}
    latencies = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'load' and len(words) == 2 and load is None:
                load = float(words[1])
            elif words[0] == 'arrival' and len(words) == 5 and words[2] in ('rise', 'fall'):
                key = (words[1], words[2])
                if key in arrivals:
                    raise SystemExit(f'liberty_views: {path} line {number} repeats {key}')
                arrivals[key] = (float(words[3]), float(words[4]))
            elif words[0] == 'latency' and len(words) == 5 and words[3] in ('rise', 'fall'):
                key = (words[1], words[2], words[3])
                if key in latencies:
                    raise SystemExit(f'liberty_views: {path} line {number} repeats {key}')
                latencies[key] = float(words[4])
            else:
                raise SystemExit(f'liberty_views: {path} line {number} not understood: {line.strip()}')
    if load is None:
        raise SystemExit(f'liberty_views: {path} gives no load')
    return load, arrivals, latencies


def interpolate(index, values, x):
    """Linear in the load, extrapolated beyond the table, as the timer reads it."""
    if len(index) != len(values) or len(index) < 2:
        raise SystemExit('liberty_views: a delay table is not one row indexed by load')
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def rewrite(lines, load, arrivals, latencies, early):
    """Return the view's lines, the patches used and the largest move."""
    out = []
    used = set()
    clocks = {}
    moves = []
    pin = clock = timing_type = table = None
    index = {}
    statement = None
    library_seen = False
    for line in lines:
        if statement is None:
            match = LIBRARY.match(line)
            if match and not library_seen:
                library_seen = True
                if early:
                    line = f'{match.group(1)}{match.group(2)}_min{match.group(3)}'
                out.append(line)
                continue
            match = PIN.match(line)
            if match:
                pin, clock, timing_type, table = match.group(1), None, None, None
                out.append(line)
                continue
            if TIMING.match(line):
                clock = timing_type = table = None
                out.append(line)
                continue
            match = RELATED.match(line)
            if match:
                clock = match.group(1)
                out.append(line)
                continue
            match = TYPE.match(line)
            if match:
                timing_type = match.group(1)
                out.append(line)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                index = {}
                out.append(line)
                continue
            match = INDEX.match(line)
            if match:
                index[match.group(1)] = [float(value) for value in NUMBER.findall(match.group(2))]
                out.append(line)
                continue
            if not VALUES.match(line):
                out.append(line)
                continue
        statement = (statement or []) + [line]
        if not line.rstrip().endswith(');'):
            continue
        text = '\n'.join(statement)
        statement = None
        start = text.index('values(') + len('values(')
        if timing_type in DELAY_TYPES and table in ('cell_rise', 'cell_fall'):
            edge = 'rise' if table == 'cell_rise' else 'fall'
            clocks.setdefault(pin, set()).add(clock)
            if len(clocks[pin]) > 1:
                raise SystemExit(f'liberty_views: {pin} has delay arcs from {sorted(clocks[pin])}')
            key = (pin, edge)
            if key not in arrivals:
                raise SystemExit(f'liberty_views: the {edge} arc of output {pin} has no arrival')
            if set(index) != {'1'}:
                raise SystemExit(f'liberty_views: the {edge} arc of output {pin} is not indexed by load alone')
            used.add(('arrival',) + key)
            values = [float(value) for value in NUMBER.findall(text[start:])]
            target = arrivals[key][1 if early else 0]
            move = target - interpolate(index['1'], values, load)
            moves.append(move)
            text = text[:start] + '"' + ','.join(f'{value + move:.5f}' for value in values) + '");'
        if timing_type == 'setup_rising' and table in ('rise_constraint', 'fall_constraint'):
            key = (pin, clock, 'rise' if table == 'rise_constraint' else 'fall')
            if key in latencies:
                used.add(('latency',) + key)
                if len(NUMBER.findall(text[start:])) != 1:
                    raise SystemExit(f'liberty_views: {pin} {clock} {table} is not a scalar constraint')
                text = text[:start] + f'"{latencies[key]:.5f}");'
        out.append(text)
    if statement is not None:
        raise SystemExit('liberty_views: the model ends inside a values statement')
    return out, used, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True)
    parser.add_argument('--patches', required=True)
    parser.add_argument('--late', required=True)
    parser.add_argument('--early', required=True)
    args = parser.parse_args()
    load, arrivals, latencies = read_patches(args.patches)
    with open(args.model) as file:
        lines = file.read().split('\n')
    wanted = {('arrival',) + key for key in arrivals} | {('latency',) + key for key in latencies}
    report = []
    for path, early in ((args.late, False), (args.early, True)):
        out, used, moves = rewrite(lines, load, arrivals, latencies, early)
        unused = wanted - used
        if unused:
            raise SystemExit(f'liberty_views: patches that found no arc: {sorted(unused)[:5]}')
        with open(path, 'w') as file:
            file.write('\n'.join(out))
        name = 'early' if early else 'late'
        report.append(f'{name} view {path}: {len(moves)} output tables moved by '
                      f'{min(moves, default=0):.1f} to {max(moves, default=0):.1f} ps')
    print(f'liberty_views: {len(latencies)} latency constraints; ' + '; '.join(report))


if __name__ == '__main__':
    main()
