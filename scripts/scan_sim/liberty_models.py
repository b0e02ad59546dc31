#!/usr/bin/env python3
"""Write four-state Verilog models of the standard cells in Liberty files."""
import argparse
import gzip
import itertools
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def logical_lines(file):
    """Lines with their backslash continuations joined."""
    pending = ""
    for line in file:
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def read_cells(path):
    """Cells with their pins, ff, latch and statetable groups."""
    cells = {}
    stack = []
    cell = None
    for line in logical_lines(open_liberty(path)):
        if "/*" in line:
            line = re.sub(r"/\*.*?\*/", "", line)
        opened = GROUP.match(line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            record = None
            if kind == "cell" and not stack[1:]:
                cell = {"name": argument, "pins": {}, "order": [], "ff": [], "latch": [],
                        "statetable": [], "bus": False}
                cells[argument] = cell
                record = cell
            elif cell is not None and len(stack) == 2:
                if kind == "pin":
                    record = {"name": argument}
                    cell["pins"][argument] = record
                    cell["order"].append(argument)
                elif kind in ("ff", "latch"):
                    names = [name.strip().strip('"') for name in opened.group(2).split(",")]
                    record = {"names": names}
                    cell[kind].append(record)
                elif kind == "statetable":
                    columns = [part.strip().split() for part in opened.group(2).replace('"', "").split(",")]
                    record = {"inputs": columns[0], "nodes": columns[1]}
                    cell["statetable"].append(record)
                elif kind == "bus":
                    cell["bus"] = True
            stack.append(record)
            rest = line[opened.end():]
            attribute = ATTRIBUTE.match(rest)
            if record is not None and attribute:
                record[attribute.group(1)] = attribute.group(2).strip('"').strip()
            if "}" in rest:
                stack.pop()
            continue
        if "}" in line:
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            continue
        if stack and stack[-1] is not None and len(stack) <= 3:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                stack[-1][attribute.group(1)] = attribute.group(2).strip('"').strip()
    return cells


# Boolean functions
# Liberty precedence, highest first: ! and postfix ', then ^, then * & or a
# space, then + and |. A function is read into a tree of ("not", x),
# ("and", x, y), ("or", x, y), ("xor", x, y), names and constants.
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()])")


class FunctionError(Exception):
    pass


def parse_function(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise FunctionError(f"cannot read '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            result = disjunction()
            if peek() != ")":
                raise FunctionError(f"unbalanced '{text}'")
            take()
        elif token == "!":
            result = ("not", primary())
        elif token in ("0", "1"):
            result = int(token)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise FunctionError(f"unknown name {token} in '{text}'")
            result = token
        else:
            raise FunctionError(f"unexpected {token} in '{text}'")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, conjunction())
        return result

    tree = disjunction()
    if index != len(tokens):
        raise FunctionError(f"trailing text in '{text}'")
    return tree


def verilog(tree):
    if isinstance(tree, int):
        return f"1'b{tree}"
    if isinstance(tree, str):
        return tree
    if tree[0] == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def support(tree):
    if isinstance(tree, int):
        return set()
    if isinstance(tree, str):
        return {tree}
    return set().union(*(support(branch) for branch in tree[1:]))


def evaluate(tree, values):
    if isinstance(tree, int):
        return tree
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[tree[0]]


def exact(function, inputs, levels):
    """The value of function over every 0 and 1 in place of an x, or x where they differ."""
    unknown = [name for name, level in zip(inputs, levels) if level == "x"]
    values = {name: int(level) for name, level in zip(inputs, levels) if level != "x"}
    results = set()
    for completion in itertools.product((0, 1), repeat=len(unknown)):
        values.update(zip(unknown, completion))
        results.add(function(values))
        if len(results) > 1:
            return "x"
    return str(results.pop())


# User-defined primitives
# A table of every 0, 1 and x combination gives each cell the least
# pessimistic response to unknown inputs, and Icarus evaluates it as one
# element. Cells with more inputs than this stay as expressions.
TABLE_INPUTS = 6

# Flops and latches change their outputs 1 ps after the clock. Without it a
# flop behind more zero-delay clock gates and buffers than its neighbour could
# sample the neighbour's new value in the same edge.
OUTPUT_DELAY = "0.001"


class Primitives:
    def __init__(self):
        self.tables = {}

    def name(self, kind, inputs, rows):
        key = (kind, tuple(inputs), tuple(rows))
        if key not in self.tables:
            self.tables[key] = f"cell_{kind}_{len(self.tables)}"
        return self.tables[key]

    def text(self):
        lines = []
        for (kind, inputs, rows), name in sorted(self.tables.items(), key=lambda item: item[1]):
            output = "Q" if kind != "function" else "Y"
            lines.append(f"primitive {name} ({output}, {', '.join(inputs)});")
            lines.append(f"  output {'reg ' if kind != 'function' else ''}{output};")
            lines.append(f"  input {', '.join(inputs)};")
            lines.append("  table")
            lines += [f"    {row} ;" for row in rows]
            lines.append("  endtable")
            lines.append("endprimitive")
        return "\n".join(lines) + "\n"


def function_rows(tree, inputs):
    rows = []
    for levels in itertools.product("01x", repeat=len(inputs)):
        value = exact(lambda values: evaluate(tree, values), inputs, levels)
        if value != "x":
            rows.append(f"{' '.join(levels)} : {value}")
    return rows


def flop_rows(next_state, data, inverted_clock):
    """Edge-sensitive table with the clock first: a clean rising edge loads the
    next state, an edge from or to x keeps a state that already equals it."""
    rise, rise_from_x, rise_to_x = ("(10)", "(x0)", "(1x)") if inverted_clock else ("(01)", "(x1)", "(0x)")
    fall = ("(01)", "(0x)", "(x1)") if inverted_clock else ("(10)", "(1x)", "(x0)")
    rows = []
    for levels in itertools.product("01x", repeat=len(data)):
        value = exact(lambda values: evaluate(next_state, values), data, levels)
        if value == "x":
            continue
        rows.append(f"{rise} {' '.join(levels)} : ? : {value}")
        rows.append(f"{rise_from_x} {' '.join(levels)} : {value} : {value}")
        rows.append(f"{rise_to_x} {' '.join(levels)} : {value} : {value}")
    anything = " ".join("?" * len(data))
    rows += [f"{edge} {anything} : ? : -" for edge in fall]
    for position in range(len(data)):
        levels = ["?"] * len(data)
        levels[position] = "*"
        rows.append(f"? {' '.join(levels)} : ? : -")
    return rows


def level_rows(next_state, inputs, state):
    """Level-sensitive table: next_state(values, state) over the inputs and the state."""
    rows = []
    for levels in itertools.product("01x", repeat=len(inputs) + 1):
        value = exact(lambda values: next_state(values), inputs + [state], levels)
        if value == "x":
            continue
        current = levels[-1]
        result = "-" if value == current else value
        rows.append(f"{' '.join(levels[:-1])} : {current} : {result}")
    return rows


def literal(tree):
    """A pin name and whether it is inverted, for a clock or enable."""
    if isinstance(tree, str):
        return tree, False
    if isinstance(tree, tuple) and tree[0] == "not" and isinstance(tree[1], str):
        return tree[1], True
    return None, False


def cell_model(cell, primitives):
    pins = cell["pins"]
    inputs = [name for name in cell["order"] if pins[name].get("direction") == "input"]
    outputs = [name for name in cell["order"] if pins[name].get("direction") == "output"]
    names = set(inputs)
    for group in cell["ff"] + cell["latch"]:
        names.update(group["names"])
    for table in cell["statetable"]:
        names.update(table["nodes"])
    functions = {}
    for name in outputs:
        text = pins[name].get("function") or pins[name].get("state_function")
        if text is None:
            raise FunctionError(f"output {name} has no function")
        functions[name] = parse_function(text, names)
    if len(cell["ff"]) + len(cell["latch"]) + len(cell["statetable"]) > 1:
        raise FunctionError("more than one state element")

    body = []
    state = None
    state_output = None
    for ff in cell["ff"]:
        state, inverse = ff["names"][:2]
        clock, inverted_clock = literal(parse_function(ff["clocked_on"], names))
        next_state = parse_function(ff["next_state"], names)
        if clock is None or "clear" in ff or "preset" in ff or len(outputs) != 1:
            raise FunctionError("flop with an asynchronous input, a clock expression or two outputs")
        output = outputs[0]
        if functions[output] == inverse or functions[output] == ("not", state):
            next_state = ("not", next_state)
        elif functions[output] != state:
            raise FunctionError(f"output {output} is not the state")
        data = [name for name in inputs if name != clock]
        primitive = primitives.name("flop", [clock] + data, flop_rows(next_state, data, inverted_clock))
        body.append(f"  {primitive} #({OUTPUT_DELAY}) state_element ({output}, {', '.join([clock] + data)});")
        state_output = output
    for latch in cell["latch"]:
        state, inverse = latch["names"][:2]
        enable = parse_function(latch["enable"], names)
        data_in = parse_function(latch["data_in"], names)
        if len(outputs) != 1 or functions[outputs[0]] not in (state, inverse, ("not", state)):
            raise FunctionError("latch output other than the state")
        invert = functions[outputs[0]] != state

        def latch_next(values, enable=enable, data_in=data_in, state=state, invert=invert):
            if evaluate(enable, values):
                return evaluate(data_in, values) ^ invert
            return values[state]
        primitive = primitives.name("latch", inputs, level_rows(latch_next, inputs, state))
        body.append(f"  {primitive} #({OUTPUT_DELAY}) state_element ({outputs[0]}, {', '.join(inputs)});")
        state_output = outputs[0]
    for table in cell["statetable"]:
        if len(table["nodes"]) != 1:
            raise FunctionError("statetable with more than one node")
        state = table["nodes"][0]
        rows = []
        for row in table["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(table["inputs"]):
                raise FunctionError(f"statetable row '{row.strip()}'")
            rows.append((fields[0], fields[2][0]))

        def table_next(values, rows=rows, columns=table["inputs"], state=state):
            for levels, result in rows:
                if all(level == "-" or values[name] == (level == "H")
                       for name, level in zip(columns, levels)):
                    return values[state] if result in ("N", "-") else int(result == "H")
            raise FunctionError("statetable does not cover every input")
        primitive = primitives.name("latch", table["inputs"], level_rows(table_next, table["inputs"], state))
        body.append(f"  wire {state};")
        body.append(f"  {primitive} #({OUTPUT_DELAY}) state_element ({state}, {', '.join(table['inputs'])});")

    for name in outputs:
        if name == state_output:
            continue
        tree = functions[name]
        used = [pin for pin in inputs + ([state] if state else []) if pin in support(tree)]
        if 0 < len(used) <= TABLE_INPUTS:
            primitive = primitives.name("function", used, function_rows(tree, used))
            body.append(f"  {primitive} output_{name} ({name}, {', '.join(used)});")
        else:
            body.append(f"  assign {name} = {verilog(tree)};")

    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    return "\n".join(lines + body + ["endmodule", ""])


# Taps, fillers and end caps have no Liberty cell and no signal pins.
PHYSICAL_CLASS = re.compile(r"^\s*CLASS\s+CORE\s+(WELLTAP|SPACER|ENDCAP)")


def physical_cells(path):
    names = []
    macro = None
    for line in open(path):
        opened = re.match(r"^MACRO\s+(\S+)", line)
        if opened:
            macro = opened.group(1)
        elif macro and PHYSICAL_CLASS.match(line):
            names.append(macro)
            macro = None
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs whose taps and fillers get empty models")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    primitives = Primitives()
    models = {}
    failures = []
    for path in arguments.liberty:
        for name, cell in read_cells(path).items():
            if cell["bus"] or name in models:
                continue
            try:
                models[name] = cell_model(cell, primitives)
            except (FunctionError, KeyError) as error:
                failures.append(f"{name}: {error}")
    if not models:
        sys.exit("no cells read")
    for path in arguments.lef:
        for name in physical_cells(path):
            models.setdefault(name, f"module {name} ();\nendmodule\n")

    # A cell that can't be modelled is left out, so a netlist that uses it
    # fails to elaborate rather than simulating a wrong function.
    with open(arguments.out, "w") as file:
        file.write("// Generated by scripts/scan_sim/liberty_models.py from the ASAP7 Liberty files\n")
        file.write("`timescale 1ns/1ps\n")
        file.write(primitives.text())
        for name in sorted(models):
            file.write(models[name])
    print(f"{len(models)} cell models and {len(primitives.tables)} primitives written to {arguments.out}")
    for failure in failures:
        print(f"not modelled: {failure}")


if __name__ == "__main__":
    main()
