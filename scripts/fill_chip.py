#!/usr/bin/env python3
"""The filled block in a small chip, before and after the kit's generator fills that chip."""

import argparse
import sys

import klayout.db as kdb

WRAPPER = "fill_chip"
EDGE_SEAL = (39, 0)
NOFILL = 23
FILL = 22

# The markers that the integration notes ask the chip to draw over the block:
# Activ, Metal1 to Metal5, TopMetal1 and TopMetal2. GatPoly has none, because
# GFil.i limits a GatPoly:nofill shape to 400 x 400 um, and the Activ marker
# stops the GatPoly fill as well.
MARKED = [1, 8, 10, 30, 50, 67, 126, 134]
FILLED = [1, 5, 8, 10, 30, 50, 67, 126, 134]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the block's cell")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("build", help="the block placed in a chip with a seal ring")
    build.add_argument("--gds", required=True, help="filled GDS of the block")
    build.add_argument("--markers", action="store_true", help="draw the nofill markers over the block")
    build.add_argument("--out", required=True)
    count = commands.add_parser("count", help="the chip's new fill over the block")
    count.add_argument("--gds", required=True, help="the chip after the generator")
    return parser.parse_args()


def placement():
    """The block sits off the generator's grid, as it will in a real chip."""
    return kdb.Trans(kdb.Vector(101_230, 99_770))


def build(arguments):
    layout = kdb.Layout()
    layout.read(arguments.gds)
    block = layout.cell(arguments.top)
    if block is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    chip = layout.create_cell(WRAPPER)
    chip.insert(kdb.CellInstArray(block.cell_index(), placement()))
    outline = block.bbox().transformed(placement())
    seal = kdb.Polygon(outline.enlarged(80_000))
    seal.insert_hole(outline.enlarged(60_000))
    chip.shapes(layout.layer(*EDGE_SEAL)).insert(seal)
    if arguments.markers:
        for number in MARKED:
            chip.shapes(layout.layer(number, NOFILL)).insert(outline)
    layout.write(arguments.out)
    return 0


def count(arguments):
    layout = kdb.Layout()
    layout.read(arguments.gds)
    chip = layout.cell(WRAPPER)
    block = layout.cell(arguments.top)
    if chip is None or block is None:
        sys.exit(f"{arguments.gds} holds no {WRAPPER} with {arguments.top}")
    outline = block.bbox().transformed(placement())
    inside_total = 0
    outside_total = 0
    for number in FILLED:
        index = layout.find_layer(number, FILL)
        if index is None:
            continue
        inside = 0
        outside = 0
        shapes = chip.begin_shapes_rec(index)
        shapes.unselect_cells([block.cell_index()])
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.overlaps(outline) or box.touches(outline):
                inside += 1
            else:
                outside += 1
            shapes.next()
        print(f"{number}/{FILL}: {inside} chip fill shapes over the block, {outside} around it")
        inside_total += inside
        outside_total += outside
    if outside_total == 0:
        print("FILL CHIP FAIL: the generator filled nothing around the block, so it did not run")
        return 1
    if inside_total:
        print(f"FILL CHIP FAIL: the chip's fill put {inside_total} shapes over the block")
        return 1
    print(f"FILL CHIP PASS: {outside_total} chip fill shapes around the block, none over it")
    return 0


def main():
    arguments = parse_arguments()
    return build(arguments) if arguments.command == "build" else count(arguments)


if __name__ == "__main__":
    sys.exit(main())
