#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(),{}]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
FLOP_CELLS = re.compile(r"^(SDF|DFF)")
STOP_CELLS = re.compile(r"^(DHL|DLL|ICG)")
TARGET_CELL = re.compile(r"^AND2x2_ASAP7_75t_([A-Z]+)$")


def net_name(text):
    return text.replace("\\", "").strip()


def output_ports(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"broken_gate: no module {top}")
    ports = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[header.end():], re.M):
        high, low, name = match.groups()
        if name.startswith("scan_"):
            continue
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
    return ports


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("netlist")
parser.add_argument("broken")
arguments = parser.parse_args()

if not os.path.isfile(arguments.netlist):
    sys.exit(f"broken_gate: no netlist {arguments.netlist}")
with open(arguments.netlist) as source:
    text = source.read()

# Map each net to the gate that drives it
drivers = {}
for match in INSTANCE.finditer(text):
    for pin, net in PIN.findall(match.group(3)):
        if pin in OUTPUT_PINS and net:
            drivers[net_name(net)] = match
print(f"broken_gate: {len(drivers)} driven nets in {arguments.netlist}")

# Walk back from the outputs to the nearest two-input AND
# The outputs are registered, so the walk goes on through the data pins of flops. A gate near an
# output changes it within a clock or two of power-up.
ports = output_ports(text, arguments.top)
queue = collections.deque((port, port) for port in ports)
seen = set(ports)
chosen = None
while queue:
    net, port = queue.popleft()
    match = drivers.get(net)
    if match is None or STOP_CELLS.match(match.group(1)):
        continue
    if TARGET_CELL.match(match.group(1)):
        chosen = (match, port)
        break
    flop = FLOP_CELLS.match(match.group(1))
    for pin, source_net in PIN.findall(match.group(3)):
        source_net = net_name(source_net)
        if flop and pin != "D":
            continue
        if pin not in OUTPUT_PINS and source_net and source_net not in seen:
            seen.add(source_net)
            queue.append((source_net, port))
if chosen is None:
    sys.exit("broken_gate: no AND2x2 gate before an output")

# Turn that AND into an OR
match, port = chosen
threshold = TARGET_CELL.match(match.group(1)).group(1)
new_cell = f"OR2x2_ASAP7_75t_{threshold}"
text = text[:match.start(1)] + new_cell + text[match.end(1):]
with open(arguments.broken, "w") as output:
    output.write(text)
print(f"broken_gate: {net_name(match.group(2))} changed from {match.group(1)} to {new_cell}, before output {port}")
print(f"broken_gate: wrote {arguments.broken}")
