#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    quoted = False
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def child_groups(body):
    """(kind, arguments, body) of every group directly inside body."""
    groups = []
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    index = 0
    while True:
        match = pattern.search(body, index)
        if not match:
            return groups
        brace = match.end() - 1
        end = group_end(body, brace)
        groups.append((match.group(1), match.group(2).strip(), body[brace + 1:end - 1]))
        index = end


def attribute(body, name):
    """A simple attribute of the group itself, not of its children."""
    flat = body
    for _, _, inner in child_groups(body):
        flat = flat.replace(inner, "")
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", flat)
    if not match:
        return None
    return match.group(1).strip().strip('"').strip()


def expression(function, cell):
    """A Liberty boolean function as a Verilog expression."""
    text = function.strip()
    if re.search(r"'|[A-Za-z0-9_)]\s+[A-Za-z_(!]", text):
        raise ValueError(f"{cell}: unsupported function syntax '{function}'")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", text):
        raise ValueError(f"{cell}: unsupported function '{function}'")
    return text


def state_value(letter, cell):
    values = {"L": "1'b0", "H": "1'b1"}
    if letter not in values:
        raise ValueError(f"{cell}: unsupported preset value '{letter}'")
    return values[letter]


def flop_lines(cell, arguments, body):
    state, inverse = [name.strip() for name in arguments.split(",")]
    clock = attribute(body, "clocked_on")
    next_state = attribute(body, "next_state")
    if clock is None or next_state is None:
        raise ValueError(f"{cell}: flop without clocked_on or next_state")
    clear = attribute(body, "clear")
    preset = attribute(body, "preset")
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
    events = [f"posedge clock_event"]
    lines.append(f"  wire clock_event = {expression(clock, cell)};")
    if clear:
        lines.append(f"  wire clear_event = {expression(clear, cell)};")
        events.append(f"posedge clear_event")
    if preset:
        lines.append(f"  wire preset_event = {expression(preset, cell)};")
        events.append(f"posedge preset_event")
    lines.append(f"  always @({' or '.join(events)})")
    branch = "    "
    if clear and preset:
        both = state_value(attribute(body, "clear_preset_var1") or "", cell)
        lines.append(f"{branch}if (clear_event && preset_event) {state} <= {both};")
        branch = "    else "
    if clear:
        lines.append(f"{branch}if (clear_event) {state} <= 1'b0;")
        branch = "    else "
    if preset:
        lines.append(f"{branch}if (preset_event) {state} <= 1'b1;")
        branch = "    else "
    lines.append(f"{branch}{state} <= {expression(next_state, cell)};")
    return lines


def latch_lines(cell, arguments, body):
    state, inverse = [name.strip() for name in arguments.split(",")]
    enable = attribute(body, "enable")
    data = attribute(body, "data_in")
    if enable is None or data is None:
        raise ValueError(f"{cell}: latch without enable or data_in")
    if attribute(body, "clear") or attribute(body, "preset"):
        raise ValueError(f"{cell}: latch with clear or preset")
    return [f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            "  always @*",
            f"    if ({expression(enable, cell)}) {state} = {expression(data, cell)};"]


def table_lines(cell, arguments, body):
    names = [part.strip().strip('"').split() for part in arguments.split(",")]
    inputs, states = names
    if len(states) != 1:
        raise ValueError(f"{cell}: statetable with {len(states)} states")
    state = states[0]
    table = attribute(body, "table")
    if table is None:
        raise ValueError(f"{cell}: statetable without a table")
    lines = [f"  reg {state};", "  always @*"]
    branch = "    "
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise ValueError(f"{cell}: unreadable statetable row '{row.strip()}'")
        if fields[1] != ["-"]:
            raise ValueError(f"{cell}: statetable row depends on the state")
        terms = []
        for name, level in zip(inputs, fields[0]):
            if level == "H":
                terms.append(name)
            elif level == "L":
                terms.append(f"~{name}")
            elif level != "-":
                raise ValueError(f"{cell}: unsupported statetable level '{level}'")
        outcome = fields[2][0]
        if outcome == "N":
            continue
        condition = " & ".join(terms) if terms else "1'b1"
        lines.append(f"{branch}if ({condition}) {state} = {state_value(outcome, cell)};")
        branch = "    else "
    return lines


def cell_model(cell, body):
    ports = []
    outputs = []
    for kind, arguments, inner in child_groups(body):
        if kind != "pin":
            continue
        direction = attribute(inner, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise ValueError(f"{cell}: pin {arguments} is {direction}")
        ports.append((direction, arguments))
        if direction == "output":
            function = attribute(inner, "function") or attribute(inner, "state_function")
            if function is None:
                raise ValueError(f"{cell}: output {arguments} has no function")
            outputs.append((arguments, expression(function, cell)))

    state_lines = []
    for kind, arguments, inner in child_groups(body):
        if kind == "ff":
            state_lines += flop_lines(cell, arguments, inner)
        elif kind == "latch":
            state_lines += latch_lines(cell, arguments, inner)
        elif kind == "statetable":
            state_lines += table_lines(cell, arguments, inner)
    if not state_lines:
        return None

    lines = [f"module {cell} ({', '.join(name for _, name in ports)});"]
    lines += [f"  {direction} {name};" for direction, name in ports]
    lines += state_lines
    lines += [f"  assign {name} = {value};" for name, value in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    # The platform's sequential models are built on UDP tables with a timing
    # notifier. The simulator makes an event trigger of every notifier, which
    # took the placed netlist to 0.5 GB of C++ (0.3 GB with these models) and
    # checks every trigger on each evaluation, so the flops, latches and clock
    # gates are written from their Liberty functions instead.
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    models = {}
    for path in args.liberty:
        text = read_text(path)
        library = text.find("{")
        for kind, arguments, body in child_groups(text[library + 1:group_end(text, library) - 1]):
            if kind != "cell":
                continue
            try:
                model = cell_model(arguments, body)
            except ValueError as error:
                print(f"netbench_cells: {error}", file=sys.stderr)
                return 1
            if model:
                models[arguments] = model

    if not models:
        print("netbench_cells: no sequential cell found", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("// Written by scripts/netbench_cells.py from the Liberty files below.\n")
        for path in args.liberty:
            handle.write(f"// {path}\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            handle.write(models[name])
    print(f"netbench_cells: {len(models)} sequential cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
