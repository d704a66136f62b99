"""Takes the kit generator's fill into a copy of the block's GDS."""

import argparse
import sys

import klayout.db as kdb

FILL = 22
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="unfilled GDS of the block")
    parser.add_argument("--fill", action="append", required=True, help="output of the kit's generator")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="layers to take fill from")
    parser.add_argument("--edge", type=float, required=True, help="fill-free margin inside the die, um")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--list", dest="list_file", required=True, help="metal fill rectangles")
    parser.add_argument("--reuse", help="filled GDS of the release before, whose fill stays on --reuse-layers")
    parser.add_argument("--reuse-layers", default="", help="layers whose fill comes from --reuse")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    names = arguments.layers.split()
    reused = arguments.reuse_layers.split()
    if not names:
        sys.exit("no layer to take fill from")
    if bool(reused) != bool(arguments.reuse):
        sys.exit("--reuse and --reuse-layers go together")
    for name in names + reused:
        if name not in LAYERS:
            sys.exit(f"unknown layer {name}")
    if set(names) & set(reused):
        sys.exit(f"layers both generated and reused: {' '.join(sorted(set(names) & set(reused)))}")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None or len(layout.top_cells()) != 1:
        sys.exit(f"{arguments.gds} must have the single top cell {arguments.top}")
    dbu = layout.dbu
    for name in LAYERS:
        index = layout.find_layer(LAYERS[name], FILL)
        if index is not None and not kdb.Region(top.begin_shapes_rec(index)).is_empty():
            sys.exit(f"{arguments.gds} already holds fill on {name}")
    inside = top.bbox().enlarged(-int(round(arguments.edge / dbu)))

    # Fill boxes, flat, from every generator output
    fill = {name: [] for name in names}
    for fill_file in arguments.fill:
        generated = kdb.Layout()
        generated.read(fill_file)
        generated_top = generated.cell(arguments.top)
        if generated_top is None:
            sys.exit(f"no cell {arguments.top} in {fill_file}")
        if abs(generated.dbu - dbu) > 1e-9:
            sys.exit(f"database units of {fill_file} differ")
        for name in names:
            index = generated.find_layer(LAYERS[name], FILL)
            if index is None:
                continue
            shapes = generated_top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box():
                    sys.exit(f"fill shape {shape} on {name} in {fill_file} is no rectangle")
                box = shape.box.transformed(shapes.trans())
                if not box.inside(inside):
                    sys.exit(f"fill box {box} on {name} lies outside {inside}")
                fill[name].append(box)
                shapes.next()

    # A metal-only release keeps the fill of the masks it does not change
    if arguments.reuse:
        before = kdb.Layout()
        before.read(arguments.reuse)
        before_top = before.cell(arguments.top)
        if before_top is None or abs(before.dbu - dbu) > 1e-9:
            sys.exit(f"{arguments.reuse} has no cell {arguments.top} or other database units")
        for name in reused:
            fill[name] = []
            index = before.find_layer(LAYERS[name], FILL)
            if index is None:
                sys.exit(f"{arguments.reuse} holds no fill on {name}")
            shapes = before_top.begin_shapes_rec(index)
            while not shapes.at_end():
                fill[name].append(shapes.shape().box.transformed(shapes.trans()))
                shapes.next()
        names = names + reused

    for name in names:
        if not fill[name]:
            sys.exit(f"the generator left no fill on {name}")
        target = top.shapes(layout.layer(LAYERS[name], FILL))
        for box in fill[name]:
            target.insert(box)
        print(f"fill merge: {name:<10} {len(fill[name]):>8} rectangles")
    # Without a timestamp, so that the same fill gives the same file
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)

    # Coordinates in 1/1000 um, whatever the GDS's database unit
    scale = dbu * 1000.0
    with open(arguments.list_file, "w") as listing:
        for name in METALS:
            for box in sorted(fill.get(name, []), key=lambda box: (box.left, box.bottom)):
                corners = (box.left, box.bottom, box.right, box.top)
                listing.write(name + " " + " ".join(str(int(round(value * scale))) for value in corners) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
