"""Top-metal fill in several passes of the kit's generator on shifted copies."""

import argparse
import os
import subprocess
import sys

import klayout.db as kdb

# What the generator's TopMetal step reads: the seal ring, TRANS, the no-fill
# marker and the two top metals with their fill, no-fill and slit layers
KEPT = [(39, 0), (26, 0), (160, 0)] + [(layer, datatype) for layer in (126, 134) for datatype in (0, 2, 22, 23, 24)]
TOP_METALS = (126, 134)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="the generator's prepared input")
    parser.add_argument("--run", required=True, help="command that runs the generator, output file and input appended")
    parser.add_argument("--passes", type=int, required=True)
    parser.add_argument("--pitch", type=float, nargs=2, required=True, help="the pattern's x and y step, um")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.passes < 1:
        sys.exit("fill passes: at least one pass")
    source = kdb.Layout()
    source.read(arguments.input)
    if len(source.top_cells()) != 1:
        sys.exit(f"fill passes: {arguments.input} has {len(source.top_cells())} top cells")
    top = source.top_cells()[0]
    dbu = source.dbu
    area = top.bbox().area()

    # The generator's pattern grid is fixed to the origin, so a gap between
    # straps that misses it in one pass may take fill in another. Each pass
    # sees the fill of the passes before as drawn metal, and keeps the
    # generator's own distance from it.
    fill = {layer: kdb.Region() for layer in TOP_METALS}
    for index in range(arguments.passes):
        dx = int(round(index * arguments.pitch[0] / arguments.passes / dbu))
        dy = int(round(index * arguments.pitch[1] / arguments.passes / dbu))
        layout = kdb.Layout()
        layout.dbu = dbu
        block = layout.create_cell(top.name)
        for layer, datatype in KEPT:
            index_in = source.find_layer(layer, datatype)
            if index_in is None:
                continue
            block.shapes(layout.layer(layer, datatype)).insert(kdb.Region(top.begin_shapes_rec(index_in)))
        for layer, region in fill.items():
            block.shapes(layout.layer(layer, 0)).insert(region)
        shifted = layout.create_cell("shifted")
        shifted.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(dx, dy)))
        pass_in = os.path.join(arguments.work, f"top_pass{index}_in.gds")
        pass_out = os.path.join(arguments.work, f"top_pass{index}_out.gds")
        layout.write(pass_in)

        command = arguments.run.split() + [f"output_file={pass_out}", pass_in]
        with open(os.path.join(arguments.work, f"top_pass{index}.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(pass_out):
            sys.exit(f"fill passes: pass {index} of the generator failed, see its log")

        output = kdb.Layout()
        output.read(pass_out)
        output_top = output.cell("shifted")
        if output_top is None:
            sys.exit(f"fill passes: {pass_out} has no cell shifted")
        counts = []
        for layer in TOP_METALS:
            index_out = output.find_layer(layer, 22)
            if index_out is None:
                counts.append(f"{layer}: 0")
                continue
            region = kdb.Region(output_top.begin_shapes_rec(index_out)).moved(-dx, -dy)
            new = region - fill[layer]
            fill[layer] += new
            counts.append(f"{layer}: +{new.count()} ({fill[layer].area() / area * 100:.2f}%)")
        print(f"fill passes: pass {index} shifted by ({dx * dbu:.3f}, {dy * dbu:.3f}) um, " + ", ".join(counts))

    result = kdb.Layout()
    result.dbu = dbu
    result_top = result.create_cell(top.name)
    for layer, region in fill.items():
        shapes = result_top.shapes(result.layer(layer, 22))
        for polygon in region.each():
            if not polygon.is_box():
                sys.exit(f"fill passes: fill shape {polygon} on {layer} is no rectangle")
            shapes.insert(polygon.bbox())
    result.write(arguments.out)


if __name__ == "__main__":
    main()
