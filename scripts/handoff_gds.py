#!/usr/bin/env python3
"""Partition cells in the block's GDS"""

import argparse
import re
import sys

import klayout.db as db


def cell_summary(layout, cell):
    """Return the cell's own shapes by layer and its instances by child cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def same_drawing(block, block_cell, partition, partition_cell):
    """Return whether two cells draw the same area on every layer, with the same labels."""
    layers = {}
    for layout, cell, side in ((block, block_cell, 0), (partition, partition_cell, 1)):
        for index in layout.layer_indexes():
            if cell.shapes(index).size():
                info = layout.get_info(index)
                layers.setdefault((info.layer, info.datatype), [None, None])[side] = (layout, cell, index)
    for sides in layers.values():
        if None in sides:
            return False
        regions = [db.Region(cell.shapes(index)) for layout, cell, index in sides]
        if not (regions[0] ^ regions[1]).is_empty():
            return False
        texts = [sorted((shape.text_string, str(shape.text_pos)) for shape in cell.shapes(index).each()
                        if shape.is_text()) for layout, cell, index in sides]
        if set(texts[0]) != set(texts[1]):
            return False
    return True


def tree(layout, cell):
    """Return the names of the cell and of every cell below it."""
    names = {cell.name}
    for index in cell.called_cells():
        names.add(layout.cell(index).name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="GDS of the block")
    parser.add_argument("--partition", required=True, help="GDS of the partition alone")
    parser.add_argument("--block-cell", default="rlc_top")
    parser.add_argument("--partition-cell", default="rlc_chan")
    parser.add_argument("--instances", type=int, required=True, help="copies of the partition in the block")
    parser.add_argument("--allow-empty", default="fake.*", help="pattern of cells that may have no shapes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    print(f"handoff_gds: reading {args.block} and {args.partition}", flush=True)
    block = db.Layout()
    block.read(args.block)
    partition = db.Layout()
    partition.read(args.partition)

    # Find the partition's copies in the block's top cell
    top = block.cell(args.block_cell)
    placed = block.cell(args.partition_cell)
    reference = partition.cell(args.partition_cell)
    if top is None or placed is None or reference is None:
        for layout, name, path in ((block, args.block_cell, args.block), (block, args.partition_cell, args.block),
                                   (partition, args.partition_cell, args.partition)):
            if layout.cell(name) is None:
                faults.append(f"{path} has no cell {name}")
    else:
        copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == placed.cell_index())
        lines.append(f"{args.block_cell} places {copies} copies of {args.partition_cell}")
        if copies != args.instances:
            faults.append(f"{args.block_cell} places {copies} copies of {args.partition_cell}, not {args.instances}")

        # Compare every cell of the partition's tree, its own shapes and its instances
        block_tree = tree(block, placed)
        reference_tree = tree(partition, reference)
        lines.append(f"{args.partition_cell} has {len(block_tree)} cells in its tree in the block"
                     f" and {len(reference_tree)} in its own GDS")
        for name in sorted(reference_tree - block_tree):
            faults.append(f"cell {name} of the partition is missing from the block")
        for name in sorted(block_tree - reference_tree):
            faults.append(f"cell {name} under {args.partition_cell} in the block is not in the partition's GDS")
        # Compare each cell by its shapes and instances, or by its area where shapes repeat
        # The block's GDS takes each standard cell from the kit and again from the partition's GDS,
        # and the merge keeps both copies of every shape. They draw the same area.
        different = 0
        repeated = 0
        for name in sorted(reference_tree & block_tree):
            block_cell = block.cell(name)
            partition_cell = partition.cell(name)
            block_shapes, block_children = cell_summary(block, block_cell)
            partition_shapes, partition_children = cell_summary(partition, partition_cell)
            if block_children != partition_children:
                different += 1
            elif block_shapes == partition_shapes:
                continue
            elif same_drawing(block, block_cell, partition, partition_cell):
                repeated += 1
                continue
            else:
                different += 1
            if different <= 20:
                faults.append(f"cell {name} differs between the block and the partition's GDS")
        if different > 20:
            faults.append(f"{different - 20} more cells differ")
        lines.append(f"{repeated} cells of the partition draw the same area in the block with repeated shapes")
        shapes, children = cell_summary(block, placed)
        lines.append(f"{args.partition_cell} in the block: {sum(shapes.values())} shapes of its own on"
                     f" {len(shapes)} layers, {sum(children.values())} instances of {len(children)} cells")

        # Find cells that draw nothing at all
        allowed = re.compile(args.allow_empty)
        empty = [block.cell(index).name for index in placed.called_cells()
                 if block.cell(index).bbox().empty() and not allowed.fullmatch(block.cell(index).name)]
        if placed.bbox().empty():
            empty.append(args.partition_cell)
        for name in sorted(empty):
            faults.append(f"cell {name} under {args.partition_cell} draws nothing")
        lines.append(f"{args.partition_cell} in the block spans {placed.dbbox()}, in its own GDS {reference.dbbox()}")
        if placed.dbbox() != reference.dbbox():
            faults.append(f"{args.partition_cell} spans {placed.dbbox()} in the block and {reference.dbbox()} alone")

    for fault in faults:
        lines.append(f"{fault}: FAIL")
    lines.append(f"gds check: {'PASS' if not faults else f'FAIL, {len(faults)} faults'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff_gds: {line}" for line in lines), flush=True)
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
