#!/usr/bin/env python3
"""Pins of a LEF abstract against its GDS"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_layer_map(path):
    """Return {LEF layer: (GDS layer, pin datatype, label datatype)} from the kit's technology file."""
    with open(path) as handle:
        text = handle.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not lefdef:
        sys.exit(f"handoff_pins: no LEF/DEF layer map in {path}: FAIL")
    entries = dict(re.findall(r"'(\S+)\s*:\s*(\d+/\d+)'", lefdef.group(1)))
    layers = {}
    for name, target in entries.items():
        if "." in name or name + ".PIN" not in entries:
            continue
        number = int(target.split("/")[0])
        pin_type = int(entries[name + ".PIN"].split("/")[1])
        label_type = int(entries[name + ".LABEL"].split("/")[1]) if name + ".LABEL" in entries else None
        layers[name] = (number, pin_type, label_type)
    return layers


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


def check(lef_path, gds_path, layer_map, top_layer, lines):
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
            if not any(found.contains(box.p1) and found.contains(box.p2) for found in pin_shapes[layer]):
                faults.append(f"pin {pin} on {layer} at ({x1}, {y1}) ({x2}, {y2}) has no pin shape there in the GDS")
            if any(text == pin and box.enlarged(1, 1).contains(position) for text, position in labels[layer]):
                labelled = True
            if use == "SIGNAL" and not (x1 <= edge or y1 <= edge or x2 >= width - edge or y2 >= height - edge):
                faults.append(f"signal pin {pin} on {layer} at ({x1}, {y1}) is not on an edge of the macro")

        # Find the pin's name on one of its shapes, since a supply net has one label for all of them
        if shapes and not labelled:
            faults.append(f"pin {pin} has no label {pin} on any of its shapes in the GDS")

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

    layer_map = read_layer_map(args.layer_map)
    lines = []
    faults = 0
    for lef, gds, top_layer in zip(args.lef, args.gds, args.top_layer):
        print(f"handoff_pins: {lef} against {gds}", flush=True)
        faults += check(lef, gds, layer_map, top_layer, lines)
        print("\n".join(f"handoff_pins: {line}" for line in lines[-6:]), flush=True)
    lines.append(f"pin check: {'PASS' if faults == 0 else f'FAIL, {faults} faults'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_pins: {lines[-1]}, report in {args.report}")
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
