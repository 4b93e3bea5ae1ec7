#!/usr/bin/env python3
"""Picture of the units from their drawings"""

import argparse
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("blue", (31, 119, 180)),
    ("orange", (255, 127, 14)),
    ("green", (44, 160, 44)),
    ("red", (214, 39, 40)),
    ("purple", (148, 103, 189)),
    ("brown", (140, 86, 75)),
    ("pink", (227, 119, 194)),
    ("olive", (188, 189, 34)),
    ("cyan", (23, 190, 207)),
]
BUFFER_COLOUR = ("grey", (128, 128, 128))
BACKGROUND = (0, 0, 0)
PARTITION = (64, 64, 64)
OUTLINE = (235, 235, 235)

# Brightness of the drawings, from 0 to 255
# A cell that covers a whole pixel draws it at about 100, and rows of cells at 160 to 240 where their
# edges overlap. A unit takes a pixel that it covers at least in part, a buffer one that it covers
# whole, and an outline or a name is drawn at 100 or more.
COVERED = 40
BUFFER_COVERED = 100
OUTLINED = 100


class ComposeError(Exception):
    pass


def say(text):
    print(f"compose: {text}", flush=True)


def read_map(path):
    with open(path, "rb") as source:
        data = source.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        start = position
        while not data[position:position + 1].isspace():
            position += 1
        fields.append(data[start:position])
    if fields[0] != b"P6" or fields[3] != b"255":
        raise ComposeError(f"{path} is not an 8-bit binary pixel map")
    width = int(fields[1])
    height = int(fields[2])
    pixels = data[position + 1:]
    if len(pixels) != width * height * 3:
        raise ComposeError(f"{path} holds {len(pixels)} bytes, not {width} x {height} pixels")
    brightness = bytes(map(max, pixels[0::3], pixels[1::3], pixels[2::3]))
    return width, height, brightness


def read_units(path):
    units = []
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise ComposeError(f"{path}: cannot read the line '{line}'")
            units.append((fields[0], fields[1], fields[2], int(fields[3])))
    return units


def lighter(colour):
    return tuple((value + 255) // 2 for value in colour)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, width, height, palette, indices):
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        rows.extend(indices[y * width:(y + 1) * width])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour in palette)
    with open(path, "wb") as sink:
        sink.write(b"\x89PNG\r\n\x1a\n")
        sink.write(chunk(b"IHDR", header))
        sink.write(chunk(b"PLTE", colours))
        sink.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        sink.write(chunk(b"IEND", b""))


def compose(folder, output, legend):
    units = read_units(f"{folder}/units.txt")
    unit_count = len([unit for unit in units if unit[1] == "unit"])
    if unit_count > len(UNIT_COLOURS):
        raise ComposeError(f"{unit_count} units, but only {len(UNIT_COLOURS)} colours")

    # Choose the colours
    palette = [BACKGROUND, PARTITION, OUTLINE]
    partition_colour = 1
    outline_colour = 2
    names = []
    cell_colour = []
    macro_colour = []
    for number, (drawing, kind, name, cells) in enumerate(units):
        colour_name, colour = BUFFER_COLOUR if kind == "buffers" else UNIT_COLOURS[number]
        names.append((colour_name, name, cells))
        cell_colour.append(len(palette))
        palette.append(colour)
        macro_colour.append(len(palette))
        palette.append(lighter(colour))

    # Read the drawings
    width, height, outlines = read_map(f"{folder}/outlines.ppm")
    drawings = []
    for drawing in ["macros.ppm"] + [unit[0] for unit in units]:
        drawing_width, drawing_height, brightness = read_map(f"{folder}/{drawing}")
        if (drawing_width, drawing_height) != (width, height):
            raise ComposeError(f"{drawing} is {drawing_width} x {drawing_height} pixels, not {width} x {height}")
        drawings.append(brightness)
        say(f"read {drawing}")
    macros = drawings.pop(0)

    # Give each pixel the brightest unit, with the outlines and names on top
    # A buffer need not be the brightest, since a lone buffer draws darker than a row of unit cells
    # and would hardly show.
    buffers = [unit[1] for unit in units].index("buffers")
    indices = bytearray(width * height)
    partitions = False
    for pixel, values in enumerate(zip(*drawings)):
        if outlines[pixel] >= OUTLINED:
            indices[pixel] = outline_colour
            continue
        brightest = max(values)
        if values[buffers] >= BUFFER_COVERED:
            indices[pixel] = cell_colour[buffers]
        elif brightest >= COVERED:
            number = values.index(brightest)
            indices[pixel] = macro_colour[number] if macros[pixel] >= COVERED else cell_colour[number]
        elif macros[pixel] >= COVERED:
            indices[pixel] = partition_colour
            partitions = True

    write_png(output, width, height, palette, indices)
    say(f"wrote {output}, {width} x {height} pixels")

    # Write the legend
    with open(legend, "w") as sink:
        sink.write(f"{'colour':<8} {'unit':<36} {'cells':>7}\n")
        for colour_name, name, cells in names:
            sink.write(f"{colour_name:<8} {name:<36} {cells:>7}\n")
        sink.write("\nA lighter shade of a unit's colour marks its macros.")
        sink.write(" Dark grey marks the partitions.\n" if partitions else "\n")
    say(f"wrote {legend}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the drawings and their list, units.txt")
    parser.add_argument("output", help="picture to write")
    parser.add_argument("legend", help="legend to write")
    args = parser.parse_args()
    try:
        compose(args.folder, args.output, args.legend)
    except (ComposeError, OSError) as error:
        print(f"compose: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
