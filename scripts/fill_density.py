"""Layer densities of a block before and after fill, over the die and in 800 um windows."""

import argparse
import concurrent.futures
import sys

import klayout.db as kdb

# Drawn, fill and (for Activ) mask datatypes count, slits do not, as in the
# kit's density rules. Limits are the kit's: global, then per window.
LAYERS = [
    ("Activ", 1, [0, 22, 20], (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly", 5, [0, 22], (0.15, None), (None, None)),
    ("Metal1", 8, [0, 22], (0.35, 0.60), (0.25, 0.75)),
    ("Metal2", 10, [0, 22], (0.35, 0.60), (0.25, 0.75)),
    ("Metal3", 30, [0, 22], (0.35, 0.60), (0.25, 0.75)),
    ("Metal4", 50, [0, 22], (0.35, 0.60), (0.25, 0.75)),
    ("Metal5", 67, [0, 22], (0.35, 0.60), (0.25, 0.75)),
    ("TopMetal1", 126, [0, 22], (0.25, 0.70), (None, None)),
    ("TopMetal2", 134, [0, 22], (0.25, 0.70), (None, None)),
]
SLIT = 24
WINDOW_UM = 800.0
STEP_UM = 400.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS without fill")
    parser.add_argument("--after", required=True, help="GDS with fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def windows(extent, dbu):
    """Window boxes as the kit lays them: a 400 um step from the lower left, and one more row and column flush with the far edges."""
    size = int(round(WINDOW_UM / dbu))
    step = int(round(STEP_UM / dbu))

    def starts(low, high):
        if high - low <= size:
            return [low]
        values = list(range(low, high - size + 1, step))
        if values[-1] + size < high:
            values.append(high - size)
        return values

    return [kdb.Box(x, y, min(x + size, extent.right), min(y + size, extent.top))
            for y in starts(extent.bottom, extent.top) for x in starts(extent.left, extent.right)]


def layer_density(gds_file, top_name, layer):
    """Whole-die, lowest and highest window density of one layer."""
    _, number, datatypes, _, _ = layer
    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"no cell {top_name} in {gds_file}")
    extent = top.bbox()
    material = kdb.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            material += kdb.Region(top.begin_shapes_rec(index))
    index = layout.find_layer(number, SLIT)
    if index is not None:
        material -= kdb.Region(top.begin_shapes_rec(index))
    material.merge()
    window_values = [material.area(box) / box.area() for box in windows(extent, layout.dbu)]
    summary = (material.area() / extent.area(), min(window_values), max(window_values))
    return (extent.width() * layout.dbu, extent.height() * layout.dbu, len(window_values)), summary


def densities(gds_file, top_name, threads):
    """Each layer in a process of its own, since region operations here run on one core."""
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads) as pool:
        jobs = {layer[0]: pool.submit(layer_density, gds_file, top_name, layer) for layer in LAYERS}
        results = {name: job.result() for name, job in jobs.items()}
    frame = results[LAYERS[0][0]][0]
    return frame, {name: values for name, (_, values) in results.items()}


def percent(value):
    return "" if value is None else f"{value * 100:.0f}"


def main():
    arguments = parse_arguments()
    frame, before = densities(arguments.before, arguments.top, arguments.threads)
    _, after = densities(arguments.after, arguments.top, arguments.threads)
    width, height, count = frame

    with open(arguments.out, "w") as table:
        table.write(f"# {arguments.top}, extent {width:.2f} x {height:.2f} um, "
                    f"{count} windows of {WINDOW_UM:.0f} um at a {STEP_UM:.0f} um step\n")
        table.write(f"# before {arguments.before}\n# after  {arguments.after}\n")
        table.write("# percent; limits are the kit's (global min max, window min max)\n")
        header = ("layer", "whole", "whole", "lowest", "lowest", "highest", "global", "window")
        table.write("%-10s %7s %7s %8s %8s %8s %11s %11s\n" % header)
        table.write("%-10s %7s %7s %8s %8s %8s %11s %11s\n"
                    % ("", "before", "after", "before", "after", "after", "limits", "limits"))
        for name, _, _, global_limits, window_limits in LAYERS:
            whole_before, low_before, _ = before[name]
            whole_after, low_after, high_after = after[name]
            rate = lambda value: f"{value * 100:.1f}"
            global_text = f"{percent(global_limits[0])}..{percent(global_limits[1])}"
            window_text = f"{percent(window_limits[0])}..{percent(window_limits[1])}"
            table.write("%-10s %7s %7s %8s %8s %8s %11s %11s\n" % (
                name, rate(whole_before), rate(whole_after), rate(low_before), rate(low_after),
                rate(high_after), global_text, window_text))
    with open(arguments.out) as table:
        sys.stdout.write(table.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
