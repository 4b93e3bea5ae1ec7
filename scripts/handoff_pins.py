#!/usr/bin/env python3
"""Pins of a LEF abstract against its GDS"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_layer_map(path):
    """Return {LEF layer: (GDS layer, pin datatype, label datatype)} and {via: (layer, datatype)}
    from the kit's technology file."""
    with open(path) as handle:
        text = handle.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not lefdef:
        sys.exit(f"handoff_pins: no LEF/DEF layer map in {path}: FAIL")
    entries = dict(re.findall(r"'(\S+)\s*:\s*(\d+/\d+)'", lefdef.group(1)))
    vias = {name: tuple(int(value) for value in target.split("/"))
            for name, target in entries.items() if re.fullmatch(r"V\d+", name)}
    layers = {}
    for name, target in entries.items():
        if "." in name or name + ".PIN" not in entries:
            continue
        number = int(target.split("/")[0])
        pin_type = int(entries[name + ".PIN"].split("/")[1])
        label_type = int(entries[name + ".LABEL"].split("/")[1]) if name + ".LABEL" in entries else None
        layers[name] = (number, pin_type, label_type)
    return layers, vias


def read_lef(path):
    """Return the macro's name, size, pins {name: (use, [(layer, box)])} and obstruction layers."""
    name = None
    size = None
    pins = {}
    obstruction_layers = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                name = words[1]
            elif keyword == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
            elif keyword == "USE" and pin:
                pins[pin][0] = words[1]
            elif keyword == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstruction_layers.append(layer)
            elif keyword == "RECT" and pin:
                box = tuple(float(value) for value in words[1:5])
                pins[pin][1].append((layer, box))
            elif keyword == "POLYGON" and pin:
                sys.exit(f"handoff_pins: pin {pin} of {path} has a polygon, which this check can't read: FAIL")
    if not name or not size:
        sys.exit(f"handoff_pins: no macro with a size in {path}: FAIL")
    return name, size, pins, obstruction_layers


def supply_nets(layout, cell, layer_map, vias, shapes):
    """Return the supply net under the centre of each supply pin shape, as {(layer, box): name}.

    A supply net carries one label for all of its straps, so each strap's net is found by
    connecting the highest supply pin layer with the metal below it. Only shapes on those two
    layers are given; tracing the rails below through a whole block takes too long.
    """
    numbers = sorted({int(layer[1:]) for _, (layer, _) in shapes})
    stack = []
    for metal in range(max(1, numbers[-1] - 1), numbers[-1] + 1):
        stack.append(("M%d" % metal, (layer_map["M%d" % metal][0], 0)))
        if metal < numbers[-1]:
            if "V%d" % metal not in vias:
                raise ValueError(f"the kit's map has no via layer V{metal}")
            stack.append(("V%d" % metal, vias["V%d" % metal]))

    # Extract the stack's nets, named by the labels of each metal
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    regions = []
    for layer, (number, datatype) in stack:
        index = layout.find_layer(number, datatype)
        if index is None:
            raise ValueError(f"the GDS has no layer {number}/{datatype} ({layer})")
        region = extractor.make_layer(index, layer)
        extractor.connect(region)
        regions.append((layer, region))
    for (_, lower), (_, upper) in zip(regions, regions[1:]):
        extractor.connect(lower, upper)
    for layer, region in regions:
        label_type = layer_map.get(layer, (0, 0, None))[2]
        index = None if label_type is None else layout.find_layer(layer_map[layer][0], label_type)
        if index is not None:
            extractor.connect(region, extractor.make_text_layer(index, layer + ".LABEL"))
    extractor.extract_netlist()

    # Collect the straps of each supply net and find the one under each shape's centre
    names = {pin for pin, _ in shapes}
    circuit = extractor.netlist().circuit_by_name(cell.name)
    if circuit is None:
        raise ValueError(f"no circuit {cell.name} in the extracted netlist")
    by_layer = dict(regions)
    straps = {layer: [] for layer in by_layer}
    for net in circuit.each_net():
        if net.name not in names:
            continue
        for layer in {layer for _, (layer, _) in shapes}:
            for polygon in extractor.shapes_of_net(net, by_layer[layer], True).each():
                straps[layer].append((net.name, polygon))
    nets = {}
    for pin, (layer, (x1, y1, x2, y2)) in shapes:
        centre = db.Point(round((x1 + x2) / 2 / layout.dbu), round((y1 + y2) / 2 / layout.dbu))
        found = [name for name, polygon in straps[layer] if polygon.inside(centre)]
        nets[(layer, (x1, y1, x2, y2))] = found[0] if found else None
    return nets


def check(lef_path, gds_path, layer_map, vias, top_layer, lines):
    """Check one LEF against one GDS and return the number of faults."""
    name, size, pins, obstruction_layers = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(name)
    if cell is None:
        lines.append(f"{name}: the GDS {gds_path} has no cell {name}: FAIL")
        return 1
    dbu = layout.dbu
    faults = []

    # Collect the pin shapes and labels of the GDS's top cell, layer by layer
    pin_shapes = {}
    labels = {}
    for layer, (number, pin_type, label_type) in layer_map.items():
        index = layout.find_layer(number, pin_type)
        pin_shapes[layer] = [] if index is None else \
            [shape.bbox() for shape in cell.shapes(index).each() if not shape.is_text()]
        texts = []
        if label_type is not None:
            index = layout.find_layer(number, label_type)
            if index is not None:
                texts = [(shape.text_string, shape.text_pos) for shape in cell.shapes(index).each() if shape.is_text()]
        labels[layer] = texts

    # Find each LEF pin shape in the GDS, with its label inside
    width, height = size
    lef_shapes = {}
    matches = {layer: [0] * len(pin_shapes[layer]) for layer in pin_shapes}
    exact = {layer: {(found.left, found.bottom, found.right, found.top): number
                     for number, found in enumerate(pin_shapes[layer])} for layer in pin_shapes}
    edge = 0.0005
    for pin, (use, shapes) in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {pin} has no shape in the LEF")
        labelled = False
        for layer, (x1, y1, x2, y2) in shapes:
            if layer not in layer_map:
                faults.append(f"pin {pin} is on {layer}, which the kit's map has no pin layer for")
                continue
            lef_shapes[layer] = lef_shapes.get(layer, 0) + 1
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            number = exact[layer].get((box.left, box.bottom, box.right, box.top))
            if number is None:
                number = next((number for number, found in enumerate(pin_shapes[layer])
                               if found.contains(box.p1) and found.contains(box.p2)), None)
            if number is None:
                faults.append(f"pin {pin} on {layer} at ({x1}, {y1}) ({x2}, {y2}) has no pin shape there in the GDS")
            else:
                matches[layer][number] += 1
            if any(text == pin and box.enlarged(1, 1).contains(position) for text, position in labels[layer]):
                labelled = True
            if use == "SIGNAL" and not (x1 <= edge or y1 <= edge or x2 >= width - edge or y2 >= height - edge):
                faults.append(f"signal pin {pin} on {layer} at ({x1}, {y1}) is not on an edge of the macro")

        # Find the pin's name on one of its shapes, since a supply net has one label for all of them
        if shapes and not labelled:
            faults.append(f"pin {pin} has no label {pin} on any of its shapes in the GDS")

    # Find each supply pin shape on a strap of its own net
    supply_all = [(pin, layer, box) for pin, (use, shapes) in pins.items() if use in ("POWER", "GROUND")
                  for layer, box in shapes if layer in layer_map]
    highest = max((int(layer[1:]) for _, layer, _ in supply_all), default=0)
    supply_shapes = [(pin, layer, box) for pin, layer, box in supply_all if int(layer[1:]) >= highest - 1]
    if supply_all:
        lines.append(f"{name}: supply nets traced on M{highest - 1} and M{highest}; "
                     f"{len(supply_all) - len(supply_shapes)} supply pin shapes below them are matched by place only")
    if supply_shapes:
        try:
            nets = supply_nets(layout, cell, layer_map, vias,
                               [(pin, (layer, box)) for pin, layer, box in supply_shapes])
        except ValueError as error:
            faults.append(f"the supply pins' nets can't be traced: {error}")
            nets = None
        if nets is not None:
            wrong = [(pin, layer, box, nets[(layer, box)]) for pin, layer, box in supply_shapes
                     if nets[(layer, box)] != pin]
            for pin, layer, box, net in wrong:
                faults.append(f"supply pin {pin} on {layer} at ({box[0]}, {box[1]}) lies on "
                              f"{'no strap of a supply net' if net is None else 'a strap of ' + net} in the GDS")
            lines.append(f"{name}: {len(supply_shapes) - len(wrong)} of {len(supply_shapes)} supply pin shapes "
                         f"on a strap of their own net")

    # Match every GDS pin shape to exactly one LEF shape
    for layer in sorted(matches):
        for number, count in enumerate(matches[layer]):
            if count != 1:
                found = pin_shapes[layer][number]
                faults.append(f"the GDS pin shape on {layer} at ({found.left * dbu:.3f}, {found.bottom * dbu:.3f}) "
                              f"matches {count} LEF pin shapes")

    # Compare the counts of pin shapes on each layer
    for layer in sorted(layer_map):
        lef_count = lef_shapes.get(layer, 0)
        gds_count = len(pin_shapes[layer])
        if lef_count or gds_count:
            lines.append(f"{name}: {layer}: {lef_count} pin shapes in the LEF, {gds_count} in the GDS")
        if lef_count != gds_count:
            faults.append(f"{layer} has {lef_count} pin shapes in the LEF and {gds_count} in the GDS")

    # Check that obstructions cover every routed layer
    routed = [layer for layer in layer_map if layer.startswith("M")
              and int(layer[1:]) <= int(top_layer[1:])]
    missing = [layer for layer in sorted(routed) if layer not in obstruction_layers]
    lines.append(f"{name}: obstructions on {' '.join(obstruction_layers)}")
    if missing:
        faults.append(f"no obstruction on the routed layers {' '.join(missing)}")

    signal_count = sum(1 for use, _ in pins.values() if use == "SIGNAL")
    lines.append(f"{name}: {len(pins)} pins, {signal_count} of them signals, checked against {gds_path}")
    for fault in faults[:50]:
        lines.append(f"{name}: {fault}: FAIL")
    if len(faults) > 50:
        lines.append(f"{name}: {len(faults) - 50} more faults: FAIL")
    lines.append(f"{name}: {'PASS' if not faults else f'FAIL, {len(faults)} faults'}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF abstract; once a level")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the same level; once a level")
    parser.add_argument("--top-layer", action="append", required=True,
                        help="highest routed layer of the same level, which obstructions must cover")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not len(args.lef) == len(args.gds) == len(args.top_layer):
        sys.exit("handoff_pins: give a GDS and a top layer for each LEF: FAIL")

    layer_map, vias = read_layer_map(args.layer_map)
    lines = []
    faults = 0
    for lef, gds, top_layer in zip(args.lef, args.gds, args.top_layer):
        print(f"handoff_pins: {lef} against {gds}", flush=True)
        start = len(lines)
        faults += check(lef, gds, layer_map, vias, top_layer, lines)
        print("\n".join(f"handoff_pins: {line}" for line in lines[start:]), flush=True)
    lines.append(f"pin check: {'PASS' if faults == 0 else f'FAIL, {faults} faults'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_pins: {lines[-1]}, report in {args.report}")
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
