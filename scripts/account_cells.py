# Cells of one routed level by unit, kind and buffered net

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["ACCOUNT_LEVEL"]
out = os.environ["ACCOUNT_OUT"]
lefs = os.environ["ACCOUNT_LEFS"].split()
layout = os.environ["ACCOUNT_DEF"]
synthesized = os.environ["ACCOUNT_SYNTH"]
units_script = os.environ["ACCOUNT_UNITS"]


def say(text):
    print(f"account cells: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


# Check the inputs
for path in lefs + [layout, synthesized, units_script]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
os.makedirs(out, exist_ok=True)

# Read the units and the ECC registers from the unit pictures
# Each unit row there is {"name" {pattern ...}}, and the ECC rows list register patterns.
units_text = open(units_script).read()
match = re.search(r"set units\(" + level + r"\) \{(.*?)\n\}", units_text, re.S)
if not match:
    fail(f"no units of {level} in {units_script}")
units = [(name, patterns.split()) for name, patterns in re.findall(r'\{"([^"]+)" \{([^}]*)\}\}', match.group(1))]
unit_expressions = [[re.compile(re.escape(p).replace(r"\*", ".*")) for p in patterns] for _, patterns in units]
if not units:
    fail(f"no unit rows of {level} in {units_script}")
ecc_lists = {}
for key in ("ecc_fanout_registers", "ecc_fanin_registers"):
    found = re.search(r"set " + key + r" \{([^}]*)\}", units_text)
    if not found:
        fail(f"no {key} in {units_script}")
    ecc_lists[key] = found.group(1).split()
unit_names = [name for name, _ in units] + ["clock tree, hold and port buffers"]
buffer_unit = len(units)
say(f"{len(units)} units of {level} from {units_script}")

# Read the synthesized netlist's instances and their cells
say(f"reading {synthesized}")
# Names that synthesis gives its own clock gates hold a $ without an escape
synth_cells = {}
for found in re.finditer(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(", open(synthesized).read(), re.M):
    synth_cells[found.group(2).lstrip("\\")] = found.group(1)
if not synth_cells:
    fail(f"no instances in {synthesized}")
say(f"{len(synth_cells)} instances in the synthesized netlist")

# Read the routed layout
say(f"reading {layout}")
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
if block is None or len(block.getInsts()) == 0:
    fail(f"no instances in {layout}")
micron = block.getDbUnitsPerMicron()

# Sort the instances into kinds
# Added cells are those whose name the synthesized netlist lacks. A cell that the netlist has
# under another master was swapped to its scan twin, or resized or moved to another threshold.
say("sorting the instances into kinds")
physical_kinds = {"fill", "tap"}
insts = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    master = inst.getMaster()
    cell = master.getName()
    area = master.getWidth() * master.getHeight() / micron / micron
    added = name not in synth_cells
    base = cell.split("_ASAP7")[0]
    if master.isBlock():
        kind = "partition" if cell == "rlc_chan" else "sram"
    elif master.isFiller() or base.startswith(("FILLER", "DECAP")):
        kind = "fill"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or base.startswith("TAPCELL"):
        kind = "tap"
    elif base.startswith(("TIEHI", "TIELO")):
        kind = "tie"
    elif base.startswith("ICG"):
        kind = "clock gate"
    elif not added and synth_cells[name].startswith("DFFHQN") and base.startswith("SDFH"):
        kind = "scan"
    elif not added and synth_cells[name] != cell:
        kind = "resized"
    elif not added:
        kind = "logic"
    elif name.startswith("scan_out_buffer"):
        kind = "scan"
    elif name.startswith("hold") or base.startswith("HB"):
        kind = "hold"
    else:
        kind = "repair"
    insts[name] = {"inst": inst, "cell": cell, "area": area, "kind": kind, "added": added,
                   "source": inst.getSourceType(), "unit": -1, "group": ""}
missing = [name for name in synth_cells if name not in insts]
say(f"{len(insts)} instances, {sum(1 for i in insts.values() if i['added'] and i['kind'] not in physical_kinds)} added, {len(missing)} synthesized cells gone")


# Find the name of an instance's or port's pin
def pin_name(iterm):
    return iterm.getInst().getName().replace("\\", ""), iterm.getMTerm().getName()


# Connect drivers and loads over the signal nets
# Clock nets stay out, so that no clock buffer takes the unit of the registers it clocks.
say("reading the nets")
fanin = collections.defaultdict(list)
fanout = collections.defaultdict(list)
clock_cells = set()
net_driver = {}
net_loads = {}
net_type = {}
for net in block.getNets():
    sig_type = net.getSigType()
    if sig_type in ("POWER", "GROUND"):
        continue
    net_name = net.getName()
    net_type[net_name] = sig_type
    drivers = []
    loads = []
    for iterm in net.getITerms():
        name, pin = pin_name(iterm)
        if name not in insts or insts[name]["kind"] in physical_kinds:
            continue
        if iterm.getMTerm().getIoType() == "OUTPUT":
            drivers.append((name, pin))
        else:
            loads.append((name, pin))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            drivers.append(("", bterm.getName()))
        else:
            loads.append(("", bterm.getName()))
    net_driver[net_name] = drivers
    net_loads[net_name] = loads
    if sig_type == "CLOCK":
        for name, _ in drivers:
            if name:
                clock_cells.add(name)
        continue
    for driver, _ in drivers:
        if not driver:
            continue
        fanout[driver].extend(name for name, _ in loads if name)
        for name, _ in loads:
            if name:
                fanin[name].append(driver)

# Name the units of named cells
logic = [name for name, i in insts.items() if i["kind"] not in physical_kinds]
named = {}
for name in logic:
    item = insts[name]
    named[name] = "." in name or item["inst"].getMaster().isBlock()
    for number, expressions in enumerate(unit_expressions):
        if any(e.fullmatch(name) for e in expressions):
            item["unit"] = number
            break


# Give each unnamed cell the majority unit of its nearest neighbours in one direction
def spread(edges):
    frontier = [name for name in logic if insts[name]["unit"] >= 0]
    while frontier:
        votes = collections.OrderedDict()
        for name in frontier:
            for following in edges[name]:
                item = insts[following]
                if item["unit"] < 0 and not named[following] and following not in clock_cells:
                    votes.setdefault(following, []).append(insts[name]["unit"])
        frontier = []
        for name, ballot in votes.items():
            counts = collections.Counter()
            best = -1
            best_count = 0
            for vote in ballot:
                counts[vote] += 1
                if counts[vote] > best_count:
                    best = vote
                    best_count = counts[vote]
            insts[name]["unit"] = best
            frontier.append(name)


# Collect the cells that a set of instances reaches through unnamed cells
def cone(sources, edges):
    frontier = list(sources)
    reached = set()
    while frontier:
        following = []
        for name in frontier:
            for other in edges[name]:
                if named[other] or other in reached:
                    continue
                reached.add(other)
                following.append(other)
        frontier = following
    return reached


# Move the cells that only the given registers reach into one unit
def take_cone(patterns, edges, target):
    expressions = [re.compile(re.escape(p).replace(r"\*", ".*")) for p in patterns]
    own = []
    others = []
    for name in logic:
        if not named[name]:
            continue
        (own if any(e.fullmatch(name) for e in expressions) else others).append(name)
    shared = cone(others, edges)
    taken = cone(own, edges) - shared
    for name in taken:
        insts[name]["unit"] = target
    return len(taken)


# Spread back from the registers, then forward into cells that reach no register
say("spreading the units from the registers")
spread(fanin)
spread(fanout)
ecc_unit = next((number for number, (name, _) in enumerate(units) if name == "ECC"), None)
if level == "rlc_chan":
    if ecc_unit is None:
        fail("no ECC unit of rlc_chan")
    say(f"{take_cone(ecc_lists['ecc_fanout_registers'], fanout, ecc_unit)} ECC cells after registers")
    say(f"{take_cone(ecc_lists['ecc_fanin_registers'], fanin, ecc_unit)} ECC cells before registers")

# Put the clock tree, the hold buffers and the port buffers apart
for name in logic:
    item = insts[name]
    if item["kind"] in ("sram", "partition"):
        continue
    if name in clock_cells or name.startswith("hold") or item["unit"] < 0:
        item["unit"] = buffer_unit
    if item["added"] and name in clock_cells:
        item["kind"] = "clock tree"

# Find the output net and the single input net of each added cell
output_net = {}
input_net = {}
for name in logic:
    item = insts[name]
    if not item["added"]:
        continue
    inputs = []
    for iterm in item["inst"].getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getMTerm().getIoType() == "OUTPUT":
            output_net[name] = net.getName()
        else:
            inputs.append(net.getName())
    if len(inputs) == 1:
        input_net[name] = inputs[0]


# Find the net that a chain of added buffers starts from
def root_of(net_name):
    seen = set()
    while net_name not in seen:
        seen.add(net_name)
        drivers = net_driver.get(net_name, [])
        if len(drivers) != 1 or drivers[0][0] not in input_net:
            return net_name
        net_name = input_net[drivers[0][0]]
    return net_name


# Collect the nets, cells and end pins below a net through added buffers
below_cache = {}


def below(net_name):
    if net_name in below_cache:
        return below_cache[net_name]
    below_cache[net_name] = ([net_name], [], [])
    nets = [net_name]
    cells = []
    ends = []
    for name, pin in net_loads.get(net_name, []):
        if name in input_net and name in output_net:
            lower_nets, lower_cells, lower_ends = below(output_net[name])
            cells.append(name)
            cells.extend(lower_cells)
            nets.extend(lower_nets)
            ends.extend(lower_ends)
        else:
            ends.append((name, pin))
    below_cache[net_name] = (nets, cells, ends)
    return below_cache[net_name]


# Name the group of a tree from its root's driver and its end pins
high_fanout = 32
reset_or_scan = re.compile(r"(^rst|[._]rst|rst_n|reset|scan_|test_mode)")


def group_of(root, nets, ends):
    drivers = net_driver.get(root, [])
    pins = drivers + ends
    partition_pins = [pin for name, pin in pins if name and insts[name]["kind"] == "partition"]
    ports = [pin for name, pin in pins if not name]
    if any(net_type.get(net) == "CLOCK" for net in nets) or any(name in clock_cells for name, _ in drivers if name):
        return "clock tree"
    if reset_or_scan.search(root) or any(reset_or_scan.search(pin) for pin in partition_pins + ports):
        return "resets and scan"
    if any(pin in ("SE", "SI") for name, pin in ends if name) or any("reset_sync" in name for name, _ in drivers):
        return "resets and scan"
    if level == "rlc_top":
        if any(pin.startswith(("rs0_", "rs1_")) for pin in partition_pins):
            return "result buses"
        if any(pin.startswith("rq_") for pin in partition_pins):
            return "request buses"
    else:
        if any(pin.startswith(("rs0_", "rs1_")) for pin in ports):
            return "result buses"
        if any(pin.startswith("rq_") for pin in ports):
            return "request buses"
    if any(pin.startswith(("req0_", "req1_")) for pin in ports):
        return "request lanes"
    if any(pin.startswith(("res0_", "res1_")) for pin in ports):
        return "result lanes"
    if any(pin.startswith(("dfi", "phy_")) for pin in ports + partition_pins):
        return "PHY ports"
    if any(name and insts[name]["kind"] == "sram" for name, _ in pins):
        return "SRAM pins"
    if len(below(root)[2]) > high_fanout:
        return "high fan-out nets"
    return "other"


# Find the field of a bus that a tree serves
def field_of(root, ends):
    for name, pin in net_driver.get(root, []) + ends:
        if not name or insts[name]["kind"] == "partition":
            return re.sub(r"\[\d+\]$", "", pin)
    return ""


# Measure the routed length of a net on each layer
Decoder = odb.dbWireDecoder


def layer_lengths(net):
    wire = net.getWire()
    lengths = collections.Counter()
    if wire is None:
        return lengths
    decoder = Decoder()
    decoder.begin(wire)
    points = {}
    previous = None
    layer = None
    while True:
        code = decoder.next()
        if code == Decoder.END_DECODE:
            return lengths
        if code in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT):
            layer = decoder.getLayer().getName()
            previous = None if code == Decoder.PATH else points.get(decoder.getJunctionValue())
        elif code in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if code == Decoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = (point[0], point[1])
            points[decoder.getJunctionId()] = previous
        elif code in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if code == Decoder.TECH_VIA else decoder.getVia()
            top = via.getTopLayer().getName()
            layer = via.getBottomLayer().getName() if layer == top else top


# Group each net under an added buffer, and each added cell, by the pins that it serves
# A buffer takes the group of the end pins below it, with the driver of its chain, so that a hold
# buffer before a scan input stands apart from the repair buffers on the same flop's output.
say("grouping the added cells by the nets they buffer")
sys.setrecursionlimit(100000)
tree_net = {}


def classify(net_name, root):
    if net_name not in tree_net:
        nets, _, ends = below(net_name)
        tree_net[net_name] = {"root": root, "group": group_of(root, nets, ends), "field": field_of(root, ends),
                              "buffers": len(below(root)[1])}
    return tree_net[net_name]


for name in logic:
    item = insts[name]
    if not item["added"]:
        continue
    if name in input_net:
        root = root_of(input_net[name])
        classify(root, root)
    elif name in output_net:
        root = output_net[name]
    else:
        item["group"] = "other"
        continue
    net = classify(output_net.get(name, root), root)
    item["group"] = net["group"]
    item["field"] = net["field"]

    # Count the top's clock trunk as clock tree, whose nets the layout marks as signal nets
    if net["group"] == "clock tree" and item["kind"] == "repair":
        item["kind"] = "clock tree"

# Measure every routed net, and the layers of the nets in the trees
say("measuring the routed wires")
layer_names = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
layer_totals = collections.Counter()
with open(os.path.join(out, "nets.tsv"), "w") as table:
    table.write("\t".join(["net", "root", "group", "field", "root_buffers", "length_um"] + layer_names) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = layer_lengths(net)
        layer_totals.update(lengths)
        net_name = net.getName()
        if net_name not in tree_net:
            continue
        net = tree_net[net_name]
        row = [net_name, net["root"], net["group"], net["field"], str(net["buffers"]), f"{sum(lengths.values()) / micron:.3f}"]
        row += [f"{lengths[layer] / micron:.3f}" for layer in layer_names]
        table.write("\t".join(row) + "\n")

# Write the instances
with open(os.path.join(out, "cells.tsv"), "w") as table:
    table.write("instance\tcell\tarea_um2\tkind\tunit\tadded\tgroup\tfield\tsource\n")
    for name, item in insts.items():
        unit = unit_names[item["unit"]] if item["unit"] >= 0 else ""
        if item["kind"] in ("sram", "partition") and item["unit"] < 0:
            unit = name
        table.write("\t".join([name, item["cell"], f"{item['area']:.6f}", item["kind"], unit,
                               "1" if item["added"] else "0", item["group"], item.get("field", ""),
                               item["source"]]) + "\n")

# Write the nets that the partitions drive
with open(os.path.join(out, "partition_nets.tsv"), "w") as table:
    table.write("net\tpartition\tpin\n")
    for net_name, drivers in net_driver.items():
        for name, pin in drivers:
            if name and insts[name]["kind"] == "partition":
                table.write(f"{net_name}\t{name}\t{pin}\n")

# Write the level's totals
with open(os.path.join(out, "summary.tsv"), "w") as table:
    table.write(f"synthesized_cells\t{len(synth_cells)}\n")
    table.write(f"synthesized_cells_gone\t{len(missing)}\n")
    table.write(f"instances\t{len(insts)}\n")
    for layer in layer_names:
        table.write(f"wire_{layer}_um\t{layer_totals[layer] / micron:.3f}\n")
say(f"wrote {out}/cells.tsv, nets.tsv and summary.tsv")
