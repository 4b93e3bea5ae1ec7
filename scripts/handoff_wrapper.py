#!/usr/bin/env python3
"""Wrapper netlist around the cell of a timing view"""

import argparse
import re
import sys


def read_ports(text, cell):
    """Return the bus ranges and the cell's ports as (name, direction, range or None)."""
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        bit_from = re.search(r'bit_from\s*:\s*(\d+)', body)
        bit_to = re.search(r'bit_to\s*:\s*(\d+)', body)
        if bit_from and bit_to:
            types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))

    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        sys.exit(f"handoff_wrapper: no cell {cell} in the view: FAIL")

    # Walk the cell's groups by their braces, keeping pins and buses at the cell's own level
    ports = []
    depth = 1
    position = start.end()
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\{|\}')
    while depth > 0:
        match = group.search(text, position)
        if not match:
            sys.exit("handoff_wrapper: the view ends inside its cell: FAIL")
        position = match.end()
        token = match.group(0)
        if token == "}":
            depth -= 1
            continue
        if depth == 1 and match.group(1) in ("pin", "bus"):
            end = find_group_end(text, position)
            body = text[position:end]
            direction = re.search(r'direction\s*:\s*(\w+)', body)
            if not direction:
                sys.exit(f"handoff_wrapper: {match.group(2)} has no direction: FAIL")
            bits = None
            if match.group(1) == "bus":
                bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
                if not bus_type or bus_type.group(1) not in types:
                    sys.exit(f"handoff_wrapper: bus {match.group(2)} has no known type: FAIL")
                bits = types[bus_type.group(1)]
            ports.append((match.group(2), direction.group(1), bits))
            position = end + 1
            continue
        depth += 1
    return ports


def find_group_end(text, position):
    """Return the index of the brace that closes the group opened just before position."""
    depth = 1
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("handoff_wrapper: unbalanced braces in the view: FAIL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty file of the view")
    parser.add_argument("cell", help="cell of the view")
    parser.add_argument("module", help="name of the wrapper module")
    parser.add_argument("output", help="Verilog file to write")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    ports = read_ports(text, args.cell)
    if not ports:
        sys.exit(f"handoff_wrapper: the cell {args.cell} has no ports: FAIL")

    # Write one port of the wrapper for each port of the cell, under the same name
    lines = [f"module {args.module} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {args.cell} u_view (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_wrapper: {args.output} wraps {args.cell} with {len(ports)} ports")


if __name__ == "__main__":
    main()
