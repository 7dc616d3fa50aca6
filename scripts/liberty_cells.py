#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, from their Liberty functions."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse(text):
    """Nested groups as (kind, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, args, attributes, children)
            name = token
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                # Some kit files leave out the semicolon after a value
                value = tokens[position + 2]
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif following == "(":
                position += 2
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                position += 1
        return (kind, args, attributes, children)

    return group("root", [])


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


def edge_of(clocked_on):
    clocked_on = clocked_on.strip()
    if clocked_on.startswith("!"):
        return "negedge", clocked_on[1:].strip()
    return "posedge", clocked_on


def model(cell):
    kind, args, attributes, children = cell
    name = args[0]
    inputs = []
    outputs = []
    functions = {}
    for child in children:
        if child[0] != "pin":
            continue
        direction = child[2].get("direction")
        pin = child[1][0]
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = child[2].get("function") or child[2].get("state_function")
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            functions[pin] = function

    lines = [f"module {name} ("]
    ports = [f"  input wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    for child in children:
        if child[0] == "ff":
            state, inverse = child[1]
            group_attributes = child[2]
            edge, clock = edge_of(group_attributes["clocked_on"])
            clear = group_attributes.get("clear")
            preset = group_attributes.get("preset")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            events = [f"{edge} {clock}"]
            if clear:
                lines.append(f"  wire clear_active = {expression(clear)};")
                events.append("posedge clear_active")
            if preset:
                lines.append(f"  wire preset_active = {expression(preset)};")
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear and preset:
                both = group_attributes.get("clear_preset_var1", "L")
                branches.append(f"if (clear_active && preset_active) {state} <= 1'b{1 if both == 'H' else 0};")
            if clear:
                branches.append(f"if (clear_active) {state} <= 1'b0;")
            if preset:
                branches.append(f"if (preset_active) {state} <= 1'b1;")
            branches.append(f"{state} <= {expression(group_attributes['next_state'])};")
            lines.append("    " + "\n    else ".join(branches))
        elif child[0] == "latch":
            state, inverse = child[1]
            group_attributes = child[2]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append("  always @*")
            lines.append(f"    if ({expression(group_attributes['enable'])}) {state} = {expression(group_attributes['data_in'])};")
        elif child[0] == "statetable":
            if child[1][0].split() != ["CLK", "ENA", "SE"] or child[1][1] != "IQ":
                raise ValueError(f"{name}: statetable {child[1]} is not an integrated clock gate")
            # The enable latch is open while CLK is low
            lines.append("  reg IQ;")
            lines.append("  always @*")
            lines.append("    if (!CLK) IQ = ENA | SE;")

    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--netlist", help="netlist whose unconnected cells (taps, fill) get empty modules")
    arguments = parser.parse_args()

    written = set()
    text = ["// Generated by scripts/liberty_cells.py, zero delay\n"]
    for path in arguments.libs:
        root = parse(read_text(path))
        libraries = [child for child in root[3] if child[0] == "library"]
        if not libraries:
            sys.exit(f"liberty_cells: no library group in {path}")
        for cell in libraries[0][3]:
            if cell[0] != "cell" or cell[1][0] in written:
                continue
            has_output = any(child[0] == "pin" and child[2].get("direction") == "output" for child in cell[3])
            if not has_output:
                continue
            text.append(model(cell))
            written.add(cell[1][0])
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            physical = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", handle.read(), flags=re.M))
        for name in sorted(physical - written):
            text.append(f"module {name} ();\nendmodule\n")
            written.add(name)
    if not written:
        sys.exit("liberty_cells: no cells found")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"liberty_cells: {len(written)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
