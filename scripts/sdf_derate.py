#!/usr/bin/env python3
"""Fold the constraints' timing derates into an SDF that OpenSTA wrote.

flow/views.tcl writes each corner's delays with write_sdf and reads them back
with read_sdf before write_timing_model, which sets the SDC's derates aside
while it builds the model. The delays that this script writes carry the
derates instead: every min field is multiplied by the early factor and every
max field by the late one, and the macros' cell delays by their own factors.
Timing checks are left out: the derates do not apply to them, and the timer
then takes them from the Liberty at its own slews, as it does without an SDF.

Two further changes make the file read back as it was timed:
- The writer escapes the hierarchy divider inside the flat instance names
  (u_lane\\[0\\]\\/_123_), and the reader then finds no such instance. The
  divider is unescaped in INSTANCE and INTERCONNECT lines.
- The writer gives a cell's conditional arcs as COND entries, whose
  conditions the reader does not match to the Liberty's, so that only the
  unconditional entry is annotated, onto every arc between the two pins. The
  timer without an SDF takes the worst of those arcs, the least for early and
  the greatest for late paths. The unconditional entry therefore gets the
  least min and the greatest max of all the pin pair's entries, and the COND
  entries are dropped.

- The writer gives the delay of an input port's driving cell as the
  interconnect from the port. The views leave the chip's drivers out, so
  --without-ports writes a second copy without those entries, in which the
  timer computes the port's wires itself.

Any line in a DELAY block that is not one of these forms stops the script.

Usage: sdf_derate.py IN.sdf OUT.sdf --early 0.95 --late 1.05
           --macro-early 0.90 --macro-late 1.10 --macro-prefix fake
           [--without-ports OUT_VIEW.sdf]
"""

import argparse
import re
import sys

TRIPLE = re.compile(r'([-0-9.]*):([-0-9.]*):([-0-9.]*)')
FIELD = re.compile(r'\(([^()]*)\)')
IOPATH = re.compile(r'^(\s*)\(IOPATH (\S+) (\S+) ((?:\([-0-9.:]*\)\s*)+)\)+\s*$')
COND = re.compile(r'^\s*\(COND .*$')
INTERCONNECT = re.compile(r'^(\s*)\(INTERCONNECT (\S+) (\S+) ((?:\([-0-9.:]*\)\s*)+)\)\s*$')
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)\s*$')


def parse_triples(text, line_number):
    """Each field is a triple (min:typ:max), or () where the arc has no such edge."""
    triples = []
    for field in FIELD.findall(text):
        if field == '':
            triples.append(None)
            continue
        match = TRIPLE.fullmatch(field)
        if not match or match.group(1) == '' or match.group(3) == '':
            raise SystemExit(f'sdf_derate: line {line_number}: field ({field}) not understood')
        triples.append((float(match.group(1)), match.group(2), float(match.group(3))))
    if not triples or all(triple is None for triple in triples):
        raise SystemExit(f'sdf_derate: line {line_number}: no delay triple')
    return triples


def merge(known, new):
    """The least min and the greatest max of two entries for one pin pair."""
    if known is None:
        return new
    if new is None:
        return known
    return (min(known[0], new[0]), known[1] if known[1] == new[1] else '', max(known[2], new[2]))


def format_triples(triples, early, late):
    return ' '.join('()' if triple is None else f'({triple[0] * early:.6f}:{triple[1]}:{triple[2] * late:.6f})'
                    for triple in triples)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('output')
    parser.add_argument('--early', type=float, required=True)
    parser.add_argument('--late', type=float, required=True)
    parser.add_argument('--macro-early', type=float, required=True)
    parser.add_argument('--macro-late', type=float, required=True)
    parser.add_argument('--macro-prefix', required=True)
    parser.add_argument('--without-ports', help='also write a copy without the input ports\' interconnects')
    args = parser.parse_args()

    counts = {'cells': 0, 'macro cells': 0, 'iopaths': 0, 'cond entries merged': 0, 'interconnects': 0, 'check blocks dropped': 0, 'port interconnects': 0}
    port_lines = set()
    with open(args.source) as source:
        lines = source.read().split('\n')
    out = []
    cell = None
    in_delay = False
    # pin pair -> [indent, triples] of the current DELAY block, in order
    paths = {}
    pending_cond = False
    in_checks = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped == '(TIMINGCHECK':
            in_checks = True
            counts['check blocks dropped'] += 1
            continue
        if in_checks:
            if stripped == ')':
                in_checks = False
            elif not stripped.startswith(('(SETUP ', '(HOLD ', '(WIDTH ', '(PERIOD ', '(RECOVERY ', '(REMOVAL ', '(SETUPHOLD ')):
                raise SystemExit(f'sdf_derate: line {number}: not understood in a TIMINGCHECK block: {stripped}')
            continue
        match = CELLTYPE.match(line)
        if match:
            cell = match.group(1)
            counts['cells'] += 1
            if cell.startswith(args.macro_prefix):
                counts['macro cells'] += 1
            out.append(line)
            continue
        if stripped.startswith('(INSTANCE'):
            out.append(line.replace('\\/', '/'))
            continue
        if stripped == '(ABSOLUTE':
            in_delay = True
            paths = {}
            out.append(line)
            continue
        if not in_delay:
            out.append(line)
            continue
        # Inside DELAY (ABSOLUTE ...)
        if stripped == ')':
            macro = cell is not None and cell.startswith(args.macro_prefix)
            early = args.macro_early if macro else args.early
            late = args.macro_late if macro else args.late
            for (start, end), (indent, triples) in paths.items():
                out.append(f'{indent}(IOPATH {start} {end} {format_triples(triples, early, late)})')
                counts['iopaths'] += 1
            in_delay = False
            out.append(line)
            continue
        if COND.match(line):
            if pending_cond:
                raise SystemExit(f'sdf_derate: line {number}: COND without IOPATH before it')
            pending_cond = True
            continue
        match = IOPATH.match(line)
        if match:
            indent, start, end, fields = match.groups()
            triples = parse_triples(fields, number)
            key = (start, end)
            if key in paths:
                known = paths[key][1]
                if len(known) != len(triples):
                    raise SystemExit(f'sdf_derate: line {number}: {start} {end} entries differ in length')
                paths[key][1] = [merge(a, b) for a, b in zip(known, triples)]
            else:
                paths[key] = [indent if not pending_cond else indent[:-1], triples]
            if pending_cond:
                counts['cond entries merged'] += 1
            pending_cond = False
            continue
        match = INTERCONNECT.match(line)
        if match:
            indent, start, end, fields = match.groups()
            triples = parse_triples(fields, number)
            start = start.replace('\\/', '/')
            end = end.replace('\\/', '/')
            entry = f'{indent}(INTERCONNECT {start} {end} {format_triples(triples, args.early, args.late)})'
            if '/' not in start:
                counts['port interconnects'] += 1
                port_lines.add(len(out))
            out.append(entry)
            counts['interconnects'] += 1
            continue
        raise SystemExit(f'sdf_derate: line {number}: not understood in a DELAY block: {line.strip()}')
    if in_delay or pending_cond:
        raise SystemExit('sdf_derate: the file ends inside a DELAY block')
    with open(args.output, 'w') as output:
        output.write('\n'.join(out))
    if args.without_ports:
        with open(args.without_ports, 'w') as output:
            output.write('\n'.join(line for number, line in enumerate(out) if number not in port_lines))
    print('sdf_derate: ' + ', '.join(f'{value} {name}' for name, value in counts.items()))


if __name__ == '__main__':
    main()
