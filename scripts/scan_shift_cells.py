#!/usr/bin/env python3
"""Simulation models of the standard cells, from Liberty"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def parse_groups(text):
    """Return the Liberty file as nested [name, args, attributes, children]"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ["library_file", [], {}, []]
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in ";,\n":
            position += 1
            continue

        # name : value ; where some cells leave out the semicolon
        if position + 1 < count and tokens[position + 1] == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            if position < count and tokens[position] == "}" and not value:
                continue
            stack[-1][2][token] = " ".join(value).strip('"')
            continue

        # name ( args ) { ... }  or  name ( args ) ;
        if position + 1 < count and tokens[position + 1] == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] not in ",\n":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                group = [token, args, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def verilog_expression(function, names):
    """Turn a Liberty boolean function into a Verilog expression"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()~]|\s+", function)
    if "".join(tokens) != function:
        raise ValueError(f"cannot read function '{function}'")
    output = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand_start = re.match(r"[A-Za-z_01(!~]", token)
        operand_end = previous is not None and re.match(r"[A-Za-z0-9_)']", previous)
        # Juxtaposed operands mean AND in Liberty
        if operand_start and operand_end:
            output.append(" & ")
        if token in ("!", "~"):
            output.append("~")
        elif token == "'":
            raise ValueError(f"postfix NOT in '{function}' is not supported")
        elif token in ("*", "&"):
            output.append(" & ")
        elif token in ("+", "|"):
            output.append(" | ")
        elif token == "^":
            output.append(" ^ ")
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        elif token in "()":
            output.append(token)
        else:
            if token not in names:
                raise ValueError(f"unknown name {token} in '{function}'")
            output.append(names[token])
        previous = token
    return "".join(output)


def port_list(inputs, outputs):
    lines = [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    return lines


def model_cell(cell):
    name = cell[1][0]
    pins = {}
    for pin in children(cell, "pin"):
        for pin_name in pin[1]:
            pins[pin_name] = pin[2]
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    body = []
    names = {pin: pin for pin in inputs}

    # Integrated clock gate: latch open while the clock is low
    if "clock_gating_integrated_cell" in cell[2]:
        style = cell[2]["clock_gating_integrated_cell"]
        if style != "latch_posedge_precontrol" or sorted(inputs) != ["CLK", "ENA", "SE"] \
                or outputs != ["GCLK"]:
            raise ValueError(f"{name}: clock gate {style} with pins {inputs} {outputs}")
        body += [
            "  reg enable_latched;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK) enable_latched = ENA | SE;",
            "  assign GCLK = CLK & enable_latched;",
        ]
        return name, inputs, outputs, body

    # Flip-flop with optional asynchronous clear and preset
    for flop in children(cell, "ff"):
        state, inverse = flop[1]
        attrs = flop[2]
        names[state] = state
        names[inverse] = inverse
        clock = verilog_expression(attrs["clocked_on"], names)
        next_state = verilog_expression(attrs["next_state"], names)
        body += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clock_edge = {clock};"]
        events = ["posedge clock_edge"]
        branches = []
        clear = attrs.get("clear")
        preset = attrs.get("preset")
        if clear:
            body.append(f"  wire clear_active = {verilog_expression(clear, names)};")
            events.append("posedge clear_active")
        if preset:
            body.append(f"  wire preset_active = {verilog_expression(preset, names)};")
            events.append("posedge preset_active")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx"}[attrs.get("clear_preset_var1", "X")]
            branches.append(f"if (clear_active && preset_active) {state} <= {both};")
        if clear:
            branches.append(f"if (clear_active) {state} <= 1'b0;")
        if preset:
            branches.append(f"if (preset_active) {state} <= 1'b1;")
        branches.append(f"{state} <= {next_state};")
        body.append(f"  always @({' or '.join(events)})")
        body.append("    " + "\n    else ".join(branches))

    # Level-sensitive latch
    for latch in children(cell, "latch"):
        state, inverse = latch[1]
        attrs = latch[2]
        names[state] = state
        names[inverse] = inverse
        enable = verilog_expression(attrs["enable"], names)
        data = verilog_expression(attrs["data_in"], names)
        body += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                 f"  always @*", f"    if ({enable}) {state} = {data};"]

    if children(cell, "statetable"):
        raise ValueError(f"{name}: state table outside a clock gate")

    for output in outputs:
        function = pins[output].get("function")
        if function is None:
            raise ValueError(f"{name}: output {output} has no function")
        body.append(f"  assign {output} = {verilog_expression(function, names)};")
    return name, inputs, outputs, body


def physical_cells(lef_paths, known):
    """Cells in the LEFs that carry only supply pins, such as tap cells"""
    cells = []
    for path in lef_paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            name = macro.group(1)
            if name in known:
                continue
            uses = re.findall(r"^\s*PIN\s+\S+.*?^\s*USE\s+(\S+)\s*;", macro.group(2), flags=re.M | re.S)
            signal_pins = re.findall(r"^\s*PIN\s+\S+", macro.group(2), flags=re.M)
            if all(use in ("POWER", "GROUND") for use in uses) and len(uses) == len(signal_pins):
                cells.append(name)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.liberty:
        print(f"cells: reading {path}", flush=True)
        root = parse_groups(read_text(path))
        for library in children(root, "library"):
            for cell in children(library, "cell"):
                if cell[1][0] in modules:
                    continue
                try:
                    modules[cell[1][0]] = model_cell(cell)
                except (ValueError, KeyError) as error:
                    sys.exit(f"cells: FAIL {error}")
    physical = physical_cells(args.lef, modules)

    lines = ["// Generated by scripts/scan_shift_cells.py from the ASAP7 Liberty; do not edit", ""]
    for name, inputs, outputs, body in modules.values():
        lines.append(f"module {name} ({', '.join(inputs + outputs)});")
        lines += port_list(inputs, outputs)
        lines += body
        lines += ["endmodule", ""]
    for name in physical:
        lines += [f"module {name} ();", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cells: {len(modules)} logic cells and {len(physical)} physical cells in {args.out}")


if __name__ == "__main__":
    main()
