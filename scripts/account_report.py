# Tables of cells and power of both levels

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build folder of the layouts and their sign-off")
parser.add_argument("--account", required=True, help="folder of the account's sessions")
parser.add_argument("--limits", required=True, help="folder of the sign-off limits files")
parser.add_argument("--top-spef", required=True, help="parasitics of the top that its power session read")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

levels = ["rlc_chan", "rlc_top"]
kinds = [
    ("logic", "logic as synthesized"),
    ("resized", "logic resized or moved to another threshold"),
    ("scan", "scan flops and scan-out buffers"),
    ("clock gate", "clock gates"),
    ("clock tree", "clock tree buffers"),
    ("repair", "repair buffers, inverters and remapped gates"),
    ("hold", "hold buffers"),
    ("tie", "tie cells"),
    ("tap", "tap cells"),
    ("fill", "fill and decap cells"),
]
groups = ["result buses", "request buses", "request lanes", "result lanes", "PHY ports", "SRAM pins",
          "clock tree", "resets and scan", "high fan-out nets", "other"]
power_groups = ["clock network", "registers", "combinational logic", "SRAMs"]

# Supply of the typical corner
supply_volts = 0.7


def say(text):
    print(f"account report: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    return rows


# Lay out a simple reStructuredText table
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


# Read each level's sessions and the sign-off's figures
data = {}
for level in levels:
    folder = os.path.join(arguments.account, level)
    say(f"reading {folder}")
    cells = read_table(os.path.join(folder, "cells.tsv"))
    power = {row["instance"]: row for row in read_table(os.path.join(folder, "power.tsv"))}
    activity = read_table(os.path.join(folder, "activity.tsv"))
    nets = read_table(os.path.join(folder, "nets.tsv"))
    summary = dict(line.rstrip("\n").split("\t") for line in open(os.path.join(folder, "summary.tsv")))
    report_path = os.path.join(arguments.build, "signoff", level, "report.json")
    if not os.path.isfile(report_path):
        fail(f"missing input {report_path}")
    figures = json.load(open(report_path))["figures"]
    limits_path = os.path.join(arguments.limits, f"{level}.limits.toml")
    if not os.path.isfile(limits_path):
        fail(f"missing input {limits_path}")
    macro_mw = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})
    data[level] = {"cells": cells, "power": power, "activity": activity, "nets": nets, "summary": summary,
                   "figures": figures, "macro_mw": macro_mw}

# Join the power of each instance to its cell
# Fill, tap and decap cells have no power view and stand in no netlist of the timer.
for level in levels:
    level_data = data[level]
    unmatched = 0
    for row in level_data["cells"]:
        found = level_data["power"].get(row["instance"])
        if found is None:
            if row["kind"] not in ("fill", "tap"):
                unmatched += 1
            row["watts"] = [0.0, 0.0, 0.0]
            continue
        row["watts"] = [float(found[key]) for key in ("internal_w", "switching_w", "leakage_w")]
    if unmatched:
        fail(f"{unmatched} cells of {level} have no power from the timer")
    names = {row["instance"] for row in level_data["cells"]}
    missing = [name for name in level_data["power"] if name not in names]
    if missing:
        fail(f"{len(missing)} instances of the timer's netlist of {level} are not in the layout, such as {missing[0]}")


# Sort a cell into its power group
def power_group(row):
    if row["kind"] in ("sram", "partition"):
        return "SRAMs" if row["kind"] == "sram" else "partitions"
    if row["kind"] in ("clock tree", "clock gate"):
        return "clock network"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", row["cell"]):
        return "registers"
    return "combinational logic"


sections = []

# Cells by kind
rows = []
totals = {level: [0, 0.0, 0] for level in levels}
for key, label in kinds:
    row = [label]
    for level in levels:
        members = [cell for cell in data[level]["cells"] if cell["kind"] == key]
        area = sum(float(cell["area_um2"]) for cell in members)
        added = sum(1 for cell in members if cell["added"] == "1")
        row += [f"{len(members):,}", f"{area:,.0f}", f"{added:,}"]
        if key not in ("tap", "fill"):
            totals[level][0] += len(members)
            totals[level][1] += area
            totals[level][2] += added
    rows.append(row)
row = ["standard cells without tap and fill"]
for level in levels:
    row += [f"{totals[level][0]:,}", f"{totals[level][1]:,.0f}", f"{totals[level][2]:,}"]
rows.append(row)
for key, label in (("sram", "SRAMs"), ("partition", "partitions")):
    row = [label]
    for level in levels:
        members = [cell for cell in data[level]["cells"] if cell["kind"] == key]
        row += [f"{len(members)}", f"{sum(float(cell['area_um2']) for cell in members):,.0f}", "0"]
    rows.append(row)
header = ["kind"]
for level in levels:
    header += [f"{level} cells", "area um2", "added"]
sections.append(("Cells by kind", table(header, rows)))
for level in levels:
    figures = data[level]["figures"]
    synthesized = int(data[level]["summary"]["synthesized_cells"])
    gone = int(data[level]["summary"]["synthesized_cells_gone"])
    say(f"{level}: {totals[level][0]} standard cells against the sign-off's {figures['placed_cells']:.0f} placed, "
        f"{totals[level][2]} added and {gone} synthesized cells gone, of {synthesized} synthesized instances")

# Cells and power by unit
for level in levels:
    level_data = data[level]
    units = collections.OrderedDict()
    for cell in level_data["cells"]:
        if cell["kind"] in ("fill", "tap"):
            continue
        if cell["kind"] == "sram":
            unit = f"SRAMs, Liberty ({cell['unit']})"
        elif cell["kind"] == "partition":
            unit = "partitions, Liberty"
        else:
            unit = cell["unit"]
        entry = units.setdefault(unit, [0, 0.0, [0.0, 0.0, 0.0]])
        if cell["kind"] not in ("sram", "partition"):
            entry[0] += 1
            entry[1] += float(cell["area_um2"])
        for i in range(3):
            entry[2][i] += cell["watts"][i]
    rows = []
    liberty_total = 0.0
    for unit, (count, area, watts) in sorted(units.items(), key=lambda item: ("SRAM" in item[0] or "partition" in item[0], item[0].startswith("clock"))):
        rows.append([unit, f"{count:,}" if count else "", f"{area:,.0f}" if area else "",
                     milliwatts(watts[0]), milliwatts(watts[1]), milliwatts(watts[2]), milliwatts(sum(watts))])
        liberty_total += sum(watts)
    level_data["liberty_total"] = liberty_total
    sram_counts = collections.Counter(cell["cell"] for cell in level_data["cells"] if cell["kind"] == "sram")
    added = sum(level_data["macro_mw"].get(cell, 0.0) * count for cell, count in sram_counts.items()) / 1e3
    level_data["macro_added"] = added
    rows.append(["SRAMs, the limits' macro_mw", "", "", "", "", "", milliwatts(added)])
    total = liberty_total + added
    if level == "rlc_top":
        partitions = sum(1 for cell in level_data["cells"] if cell["kind"] == "partition")
        chan_total = data["rlc_chan"]["total"]
        rows.append([f"partitions, {partitions} times the partition's own total", "", "", "", "", "",
                     milliwatts(partitions * chan_total)])
        total += partitions * chan_total
    level_data["total"] = total
    rows.append(["total", "", "", "", "", "", milliwatts(total)])
    rows.append(["sign-off figure", "", "", "", "", "", f"{level_data['figures']['power_mw']:.2f}"])
    sections.append((f"Cells and power of {level} by unit (mW)",
                     table(["unit", "cells", "area um2", "internal", "switching", "leakage", "total"], rows)))
    say(f"{level}: {total * 1e3:.2f} mW against the sign-off's {level_data['figures']['power_mw']:.2f} mW")

# Power by group
for level in levels:
    level_data = data[level]
    sums = collections.OrderedDict((group, [0.0, 0.0, 0.0]) for group in power_groups)
    for cell in level_data["cells"]:
        group = power_group(cell)
        if group == "partitions":
            continue
        for i in range(3):
            sums[group][i] += cell["watts"][i]
    sums["SRAMs"][0] += level_data["macro_added"]
    figures = level_data["figures"]
    sign_off = {"clock network": figures["clock_power_mw"], "registers": figures["sequential_power_mw"],
                "combinational logic": figures["combinational_power_mw"],
                "SRAMs": figures["macro_power_mw"]}
    if level == "rlc_top":
        chan_total = data["rlc_chan"]["total"]
        partitions = sum(1 for cell in level_data["cells"] if cell["kind"] == "partition")
        sign_off["SRAMs"] -= partitions * chan_total * 1e3
    rows = [[group, milliwatts(w[0]), milliwatts(w[1]), milliwatts(w[2]), milliwatts(sum(w)), f"{sign_off[group]:.2f}"]
            for group, w in sums.items()]
    sections.append((f"Power of {level} by group (mW)",
                     table(["group", "internal", "switching", "leakage", "total", "sign-off"], rows)))

# Leakage by threshold at TT
rows = []
for level in levels:
    level_data = data[level]
    sums = collections.OrderedDict((vt, [0, 0.0, 0.0]) for vt in ("SL", "L", "R", "SRAM"))
    for cell in level_data["cells"]:
        if cell["kind"] in ("fill", "tap", "partition"):
            continue
        if cell["kind"] == "sram":
            vt = "SRAM"
        else:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell["cell"])
            if not match:
                fail(f"no threshold in the cell name {cell['cell']} of {level}")
            vt = match.group(1)
        sums[vt][0] += 1
        sums[vt][1] += cell["watts"][2]
        sums[vt][2] += sum(cell["watts"])
    total = sum(entry[2] for entry in sums.values())
    for vt, (count, leakage, power) in sums.items():
        rows.append([level, vt, f"{count:,}", milliwatts(leakage), f"{100 * leakage / total:.2f}"])
    say(f"{level}: leakage {milliwatts(sum(entry[1] for entry in sums.values()))} mW of {milliwatts(total)} mW in Liberty power")
sections.append(("Leakage by threshold at TT (mW, and % of the level's Liberty power)",
                 table(["level", "threshold", "cells", "leakage", "% of power"], rows)))

# Find the capacitance of the nets that the partitions drive at the top
# The partition's Liberty view has no power, so the timer gives these nets no switching power, and
# the partition's own run loads its ports with the constraints' 5 fF alone.
say(f"reading {arguments.top_spef} for the nets that the partitions drive")
driven = {}
for row in read_table(os.path.join(arguments.account, "rlc_top", "partition_nets.tsv")):
    driven[row["net"].replace("\\", "")] = row
if not os.path.isfile(arguments.top_spef):
    fail(f"missing input {arguments.top_spef}")
name_entry = re.compile(r"\*\d+\s+\S")
names = {}
capacitance = {}
scale = None
with open(arguments.top_spef) as spef:
    for line in spef:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
        elif line.startswith("*D_NET"):
            _, name, total = line.split()[:3]
            name = names.get(name, name).replace("\\", "")
            if name in driven:
                capacitance[name] = float(total) * scale
        elif name_entry.match(line):
            key, name = line.split()[:2]
            names[key] = name
if len(capacitance) < len(driven):
    fail(f"{len(driven) - len(capacitance)} nets that the partitions drive have no parasitics in {arguments.top_spef}")
top_activity = {row["object"]: row for row in data["rlc_top"]["activity"]}
uncounted = collections.defaultdict(lambda: [0, 0.0, 0.0])
for net, row in driven.items():
    pin = f"{row['partition']}.{row['pin']}"
    if pin not in top_activity:
        fail(f"no activity of {pin}")
    density = float(top_activity[pin]["density"])
    field = re.sub(r"\[\d+\]$", "", row["pin"])
    entry = uncounted[field]
    entry[0] += 1
    entry[1] += capacitance[net]
    entry[2] += 0.5 * capacitance[net] * supply_volts ** 2 * density
rows = [[field, count, f"{cap * 1e15 / count:.1f}", milliwatts(watts)]
        for field, (count, cap, watts) in sorted(uncounted.items(), key=lambda item: -item[1][2])]
uncounted_total = sum(entry[2] for entry in uncounted.values())
rows.append(["all", sum(entry[0] for entry in uncounted.values()), "", milliwatts(uncounted_total)])
sections.append(("Switching power of the nets that the partitions drive at the top, counted at neither level",
                 table(["pin", "nets", "mean fF", "mW"], rows)))
say(f"{uncounted_total * 1e3:.2f} mW on the nets that the partitions drive, counted at neither level")

# Toggle rates of the wide buses
rows = []
for level in levels:
    activity = {row["object"]: row for row in data[level]["activity"]}
    if "core_clk" not in activity:
        fail(f"no activity of core_clk at {level}")
    cycle_rate = float(activity["core_clk"]["density"]) / 2
    prefixes = ["rq_data", "rs0_data", "rs1_data"] if level == "rlc_chan" else \
        [f"u_chan*.{bus}" for bus in ("rq_data", "rs0_data", "rs1_data")] + ["req0_data", "req1_data", "res0_data", "res1_data"]
    for prefix in prefixes:
        pattern = re.compile(re.escape(prefix).replace(r"\*", r"\d") + r"\[\d+\]$")
        bits = [row for name, row in activity.items() if pattern.match(name)]
        if not bits:
            fail(f"no activity of {prefix} at {level}")
        rates = [float(bit["density"]) / cycle_rate for bit in bits]
        duties = [float(bit["duty"]) for bit in bits]
        rows.append([level, prefix, len(bits), f"{sum(rates) / len(rates):.3f}", f"{max(rates):.3f}",
                     f"{sum(duties) / len(duties):.2f}"])
sections.append(("Toggle rates of the wide buses (transitions a core_clk cycle)",
                 table(["level", "bus", "bits", "mean", "highest bit", "mean duty"], rows)))

# Added cells by the nets they buffer
for level in levels:
    level_data = data[level]
    counts = collections.OrderedDict((group, [0, 0.0, 0.0, 0, 0]) for group in groups)
    for cell in level_data["cells"]:
        if cell["added"] != "1" or cell["kind"] in ("fill", "tap"):
            continue
        entry = counts.setdefault(cell["group"], [0, 0.0, 0.0, 0, 0])
        entry[0] += 1
        entry[1] += float(cell["area_um2"])
        entry[2] += sum(cell["watts"])
        entry[3 if cell["kind"] == "hold" else 4] += 1
    wires = collections.defaultdict(float)
    longest = {}
    layers = [key for key in level_data["nets"][0] if re.fullmatch(r"M\d+", key)]
    for net in level_data["nets"]:
        length = float(net["length_um"])
        wires[net["group"]] += length
        if length > longest.get(net["group"], (0.0, None))[0]:
            longest[net["group"]] = (length, net)
    rows = []
    for group, (count, area, watts, hold, other) in counts.items():
        if count == 0:
            continue
        length, net = longest.get(group, (0.0, None))
        top_layers = ""
        if net is not None:
            shares = sorted(((float(net[layer]), layer) for layer in layers), reverse=True)
            top_layers = " ".join(f"{layer} {value:.0f}" for value, layer in shares if value >= 1.0)
        rows.append([group, f"{count:,}", f"{hold:,}", f"{area:,.0f}", milliwatts(watts), f"{wires[group] / 1e3:,.1f}",
                     f"{length:,.0f}", top_layers])
    sections.append((f"Cells added to {level} since synthesis, by the nets they buffer",
                     table(["nets", "cells", "of them hold", "area um2", "power mW", "wire mm", "longest net um",
                            "its layers (um)"], rows)))

# The longest buffered nets of the top
level_data = data["rlc_top"]
layers = [key for key in level_data["nets"][0] if re.fullmatch(r"M\d+", key)]
rows = []
for net in sorted(level_data["nets"], key=lambda net: -float(net["length_um"]))[:10]:
    shares = sorted(((float(net[layer]), layer) for layer in layers), reverse=True)
    rows.append([net["net"], net["group"], net["field"], f"{float(net['length_um']):,.0f}",
                 " ".join(f"{layer} {value:.0f}" for value, layer in shares if value >= 1.0)])
sections.append(("Longest nets of the top's buffer trees", table(["net", "group", "pin", "length um", "layers (um)"], rows)))

# Wire by layer against the sign-off's figures
rows = []
for level in levels:
    summary = data[level]["summary"]
    figures = data[level]["figures"]
    for key, value in summary.items():
        layer = re.fullmatch(r"wire_(M\d+)_um", key)
        if layer and float(value) > 0:
            rows.append([level, layer.group(1), f"{float(value):,.1f}", f"{figures.get(f'wire_length_{layer.group(1)}_um', 0.0):,.1f}"])
sections.append(("Routed wire by layer (um)", table(["level", "layer", "measured", "sign-off"], rows)))

# Write the tables
with open(arguments.output, "w") as handle:
    for title, text in sections:
        handle.write(f"{title}\n{'-' * len(title)}\n\n{text}\n\n")
        print(f"{title}\n\n{text}\n", flush=True)
say(f"wrote {arguments.output}")
