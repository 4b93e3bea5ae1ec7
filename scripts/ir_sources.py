#!/usr/bin/env python3
"""Bump sources of the top's grid"""

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"can't read {path}: {error.strerror}")


def read_units(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise LayoutError("no UNITS DISTANCE MICRONS statement")
    return int(match.group(1))


def read_die(text, units):
    match = re.search(r"^\s*DIEAREA\b([^;]*);", text, re.M)
    if not match:
        raise LayoutError("no DIEAREA statement")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    if re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", match.group(1)).strip():
        raise LayoutError(f"DIEAREA can't be read: {match.group(1).strip()}")
    xs = sorted({int(x) for x, _ in points})
    ys = sorted({int(y) for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise LayoutError(f"DIEAREA is not a rectangle: {match.group(1).strip()}")
    if len(points) == 4:
        corners = {(int(x), int(y)) for x, y in points}
        if corners != {(x, y) for x in xs for y in ys}:
            raise LayoutError(f"DIEAREA is not a rectangle: {match.group(1).strip()}")
    return xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units


def net_statements(text):
    start = re.search(r"^\s*SPECIALNETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+SPECIALNETS\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise LayoutError("no SPECIALNETS section")
    statements = {}
    for statement in text[start.end():end.start()].split(";"):
        tokens = statement.split()
        if len(tokens) >= 2 and tokens[0] == "-":
            statements[tokens[1]] = tokens
    return statements


def read_point(tokens, index, previous):
    close = index + 1
    while close < len(tokens) and tokens[close] != ")":
        close += 1
    values = tokens[index + 1:close]
    if close >= len(tokens) or len(values) != 2:
        raise LayoutError(f"a wire's point can't be read: ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values):
        if value == "*" and previous is not None:
            point.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            point.append(int(value))
        else:
            raise LayoutError(f"a wire's point can't be read: ( {' '.join(values)} )")
    return tuple(point), close + 1


def read_straps(name, tokens, layer, units):
    for index, token in enumerate(tokens[:-1]):
        if token in ("RECT", "POLYGON") and tokens[index + 1] == layer:
            raise LayoutError(f"{name} has a {token} shape on {layer}, which is no strap")
    starts = [i for i, token in enumerate(tokens) if token in ROUTE_KEYWORDS]
    straps = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(tokens)
        wire = tokens[start + 1:end]
        if not wire or wire[0] != layer:
            continue
        text = " ".join(wire)
        if len(wire) < 2 or not re.fullmatch(r"\d+", wire[1]):
            raise LayoutError(f"{name} has a {layer} wire without a width: {text}")

        # Skip the wire's options, read its points, and drop the net's options behind it
        index = 2
        while index + 2 < len(wire) and wire[index] == "+" and wire[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        points = []
        while index < len(wire) and wire[index] == "(":
            point, index = read_point(wire, index, points[-1] if points else None)
            points.append(point)
        rest = wire[index:]
        if "+" in rest:
            rest = rest[:rest.index("+")]

        # Take a via alone as no strap, and a straight run of two points as one
        if len(points) == 1 and rest:
            continue
        if len(points) != 2 or int(wire[1]) <= 0:
            raise LayoutError(f"{name} has a {layer} wire that is no straight strap: {text}")
        width = int(wire[1]) / units
        (x1, y1), (x2, y2) = points
        if x1 == x2 and y1 != y2:
            straps.append(("vertical", x1 / units, min(y1, y2) / units, max(y1, y2) / units, width))
        elif y1 == y2 and x1 != x2:
            straps.append(("horizontal", y1 / units, min(x1, x2) / units, max(x1, x2) / units, width))
        else:
            raise LayoutError(f"{name} has a {layer} wire that is no straight strap: {text}")
    if not straps:
        raise LayoutError(f"{name} has no straps on {layer}")
    return straps


def spread(low, high, pitch, pad):
    if high - low < pad:
        return []
    count = int((high - low - pad) / pitch + 1e-9) + 1
    first = low + (high - low - (count - 1) * pitch) / 2
    return [first + i * pitch for i in range(count)]


def place_bumps(die, pitch, pad):
    x0, y0, x1, y1 = die
    columns = spread(x0, x1, pitch / 2, pad)
    rows = spread(y0, y1, pitch, pad)
    if not columns or not rows:
        raise LayoutError(f"the die ({x1 - x0:.3f} x {y1 - y0:.3f} um) holds no {pad:g} um bump")
    bumps = {net: [] for net in NETS}
    for y in rows:
        for column, x in enumerate(columns):
            bumps[NETS[column % 2]].append((x, y))
    return bumps


def feed_points(straps, bump, pad, step, margin):
    bx, by = bump
    half = pad / 2
    offsets = []
    offset = -(half - margin)
    while offset <= half - margin + 1e-9:
        offsets.append(offset)
        offset += step
    centre = (offsets[0] + offsets[-1]) / 2
    offsets = [value - centre for value in offsets]
    points = set()
    for direction, place, low, high, width in straps:
        across, along = (bx, by) if direction == "vertical" else (by, bx)
        if abs(place - across) + width / 2 > half + 1e-9:
            continue
        for offset in offsets:
            position = along + offset
            if low <= position <= high:
                point = (place, position) if direction == "vertical" else (position, place)
                points.add((round(point[0], 3), round(point[1], 3)))
    return sorted(points)


def write_sources(path, source, layer, die, pitch, pad, step, bumps, points):
    x0, y0, x1, y1 = die
    counts = ", ".join(f"{len(bumps[net])} {net}" for net in NETS)
    lines = [
        f"# Generated by scripts/ir_sources.py from {source}; run 'make ir-sources' after a change of the grid.",
        f"# Bumps of {pad:g} um at a {pitch:g} um pitch for each rail, centred on the {x1 - x0:.3f} x {y1 - y0:.3f} um die,",
        f"# with the VSS columns halfway between the VDD columns ({counts}). Each bump feeds",
        f"# the {layer} straps of its net under it at points {step:g} um apart.",
        "",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for bump_points in points[net]:
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in bump_points)
            lines.append(f"    {row},")
        lines.append("]")
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Writes the top's bump sources for the drop analysis.")
    parser.add_argument("--def", dest="layout", default="build/rlc_top/floorplan/rlc_top.def")
    parser.add_argument("--output", default="signoff/rlc_top.sources.toml")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
    parser.add_argument("--step", type=float, default=3.0, help="distance of the points along a strap, um")
    parser.add_argument("--margin", type=float, default=2.0, help="distance of the points from the pad's edge, um")
    args = parser.parse_args()

    try:
        # Read the die and the straps
        text = read_text(args.layout)
        units = read_units(text)
        die = read_die(text, units)
        print(f"ir_sources: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um in {args.layout}", flush=True)
        statements = net_statements(text)
        straps = {}
        for net in NETS:
            if net not in statements:
                raise LayoutError(f"no special net {net}")
            straps[net] = read_straps(net, statements[net], args.layer, units)
            print(f"ir_sources: {net} has {len(straps[net])} straps on {args.layer}", flush=True)

        # Place the bumps and find their points
        bumps = place_bumps(die, args.pitch, args.pad)
        points = {}
        for net in NETS:
            points[net] = []
            for bump in bumps[net]:
                found = feed_points(straps[net], bump, args.pad, args.step, args.margin)
                if not found:
                    raise LayoutError(f"the {net} bump at ({bump[0]:.3f}, {bump[1]:.3f}) has no {args.layer} strap "
                                      f"of its net under its {args.pad:g} um pad")
                points[net].append(found)
            total = sum(len(found) for found in points[net])
            fewest = min(len(found) for found in points[net])
            print(f"ir_sources: {net} has {len(bumps[net])} bumps and {total} points, at least {fewest} a bump",
                  flush=True)
    except LayoutError as error:
        print(f"ir_sources: error: {error}", file=sys.stderr)
        return 1

    # Write the sources
    write_sources(args.output, args.layout, args.layer, die, args.pitch, args.pad, args.step, bumps, points)
    print(f"ir_sources: wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
