#!/usr/bin/env python3
"""Simulation models of standard cells from their Liberty functions."""

import gzip
import hashlib
import itertools
import re
import sys

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def cells(text):
    """Cells with their pins and flip-flop groups, from the group structure."""
    stack = []
    cell = None
    for match in GROUP.finditer(text):
        if match.group(0) != "}":
            stack.append((match.group(1), match.group(2).strip(), match.end()))
            if match.group(1) == "cell":
                cell = {"name": match.group(2).strip(), "pins": [], "ff": [], "other": []}
            continue
        group, argument, start = stack.pop()
        body = text[start:match.start()]
        if cell is None:
            continue
        if group == "pin" and stack and stack[-1][0] == "cell":
            cell["pins"].append((argument, attribute(body, "direction"), attribute(body, "function")))
        elif group == "ff" and stack and stack[-1][0] == "cell":
            cell["ff"].append((argument, attribute(body, "clocked_on"), attribute(body, "next_state"),
                               attribute(body, "clear"), attribute(body, "preset")))
        elif group in ("latch", "statetable", "clock_gating_integrated_cell") or \
                (group == "cell" and re.search(r"\bclock_gating_integrated_cell\b", body)):
            if group != "cell":
                cell["other"].append(group)
            else:
                cell["other"].append("clock_gate")
        if group == "cell":
            yield cell
            cell = None


# Boolean functions as truth tables

def evaluate(expression, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+&|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary(values):
        token = take()
        if token == "!":
            return not primary(values)
        if token == "(":
            value = disjunction(values)
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"{expression}: {token}")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction(values):
        value = primary(values)
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            other = primary(values)
            value = (value != other) if operator == "^" else (value and other)
        return value

    def disjunction(values):
        value = conjunction(values)
        while peek() in ("+", "|"):
            take()
            value = conjunction(values) or value
        return value

    table = []
    for bits in itertools.product((False, True), repeat=len(names)):
        position = 0
        table.append(disjunction(dict(zip(names, bits))))
        if position != len(tokens):
            raise ValueError(expression)
    return table


def primes(minterms, width):
    """Prime implicants of a set of minterms, as strings over 0, 1 and ?."""
    current = {format(term, f"0{width}b") for term in minterms}
    found = set()
    while current:
        merged = set()
        used = set()
        for cube in current:
            for place, value in enumerate(cube):
                if value == "?":
                    continue
                other = cube[:place] + ("1" if value == "0" else "0") + cube[place + 1:]
                if other in current:
                    merged.add(cube[:place] + "?" + cube[place + 1:])
                    used.add(cube)
                    used.add(other)
        found |= current - used
        current = merged
    return sorted(found)


# Verilog

def referenced(expression, inputs):
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    return [name for name in inputs if name in names]


def primitive(table, width, registry, lines):
    key = hashlib.sha1(bytes(table)).hexdigest()[:10] + f"_{width}"
    name = f"cell_function_{key}"
    if name in registry:
        return name
    registry.add(name)
    ones = [index for index, value in enumerate(table) if value]
    zeros = [index for index, value in enumerate(table) if not value]
    inputs = [f"i{index}" for index in range(width)]
    lines.append(f"primitive {name} (y, {', '.join(inputs)});")
    lines.append("  output y;")
    lines.append(f"  input {', '.join(inputs)};")
    lines.append("  table")
    for value, terms in (("1", ones), ("0", zeros)):
        for cube in primes(terms, width):
            lines.append(f"    {' '.join(cube)} : {value} ;")
    lines.append("  endtable")
    lines.append("endprimitive")
    return name


def model(cell, registry, lines):
    inputs = [name for name, direction, _ in cell["pins"] if direction == "input"]
    outputs = [(name, function) for name, direction, function in cell["pins"] if direction == "output"]
    if cell["other"] or any(clear or preset for *_, clear, preset in cell["ff"]):
        return False
    states = {}
    body = []
    for state, clock, next_state, *_ in cell["ff"]:
        true_state, inverse_state = [part.strip() for part in state.split(",")]
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock_pin = clock.lstrip("!").strip()
        if next_state is None or clock_pin not in inputs:
            return False
        used = referenced(next_state, inputs)
        if clock_pin in used:
            return False
        table = evaluate(next_state, used)
        body.append(f"  wire next_{true_state};")
        body.append(f"  {primitive(table, len(used), registry, lines)} u_next_{true_state} "
                    f"(next_{true_state}, {', '.join(used)});")
        body.append(f"  reg {true_state};")
        body.append(f"  always @({edge} {clock_pin}) {true_state} <= next_{true_state};")
        states[true_state] = f"{true_state}"
        states[inverse_state] = f"~{true_state}"
    for name, function in outputs:
        if function is None:
            return False
        if function in states:
            body.append(f"  assign {name} = {states[function]};")
            continue
        used = referenced(function, inputs)
        if not used:
            body.append(f"  assign {name} = 1'b{int(evaluate(function, [])[0])};")
            continue
        table = evaluate(function, used)
        body.append(f"  {primitive(table, len(used), registry, lines)} u_{name} ({name}, {', '.join(used)});")
    pins = [name for name, direction, _ in cell["pins"] if direction in ("input", "output")]
    lines.append(f"module {cell['name']} ({', '.join(pins)});")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(name for name, _ in outputs)};")
    lines.extend(body)
    lines.append("endmodule")
    return True


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_cells.py OUT LIBERTY...")
    registry = set()
    lines = []
    written = set()
    skipped = []
    for path in sys.argv[2:]:
        for cell in cells(read(path)):
            if cell["name"] in written:
                continue
            if model(cell, registry, lines):
                written.add(cell["name"])
            else:
                skipped.append(cell["name"])

    # Cells without logic
    for flavour in ("L", "R", "SL"):
        for base in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                     "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"):
            name = f"{base}_ASAP7_75t_{flavour}"
            if name not in written:
                lines.append(f"module {name}; endmodule")
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty cells: {len(written)} models, {len(registry)} functions, {len(skipped)} cells without a model "
          f"({', '.join(sorted({re.sub(r'x[0-9p]+.*', '', name) for name in skipped}))})")


if __name__ == "__main__":
    main()
