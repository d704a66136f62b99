#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (TM2.bR) in a GDS."""

import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) != 3:
        print("usage: check_topmetal2.py LAYOUT.gds REPORT.txt")
        return 1
    gds_file, report_file = sys.argv[1:]

    layout = kdb.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        print(f"TOPMETAL2 FAIL: cannot read {gds_file}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"TOPMETAL2 FAIL: {gds_file} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu

    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"TOPMETAL2 FAIL: {gds_file} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        return 1
    metal = kdb.Region(top.begin_shapes_rec(layer))
    # Fill is TopMetal2 on the mask too
    fill_layer = layout.find_layer(*TOPMETAL2_FILL)
    if fill_layer is not None:
        metal += kdb.Region(top.begin_shapes_rec(fill_layer))
    metal.merge()
    if metal.is_empty():
        print(f"TOPMETAL2 FAIL: {gds_file} has no TopMetal2 shapes")
        return 1

    # Lines wider than 5 um survive an opening by just over half that width
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # Any line against a wide one, measured square to the edges, counted only
    # where the two edges face each other for more than 50 um
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.separation_check(
        wide, space, metrics=kdb.Metrics.Projection, min_projection=run
    )

    with open(report_file, "w") as report:
        report.write("# x1_um y1_um x2_um y2_um space_um run_um\n")
        for pair in pairs.each():
            first, second = pair.first, pair.second
            box = pair.bbox()
            run_length = min(first.length(), second.length()) * dbu
            report.write(
                f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                f"{box.top * dbu:.3f} {pair.distance() * dbu:.3f} {run_length:.3f}\n"
            )

    shapes = metal.count()
    wide_count = wide.count()
    if pairs.count() > 0:
        first = next(iter(pairs.each())).bbox()
        print(
            f"TOPMETAL2 FAIL: {pairs.count()} places where a line runs within {SPACE_UM} um of a line "
            f"wider than {WIDE_UM} um for over {RUN_UM} um, the first at "
            f"({first.left * dbu:.2f}, {first.bottom * dbu:.2f}) to ({first.right * dbu:.2f}, {first.top * dbu:.2f}), "
            f"see {report_file}"
        )
        return 1
    print(
        f"TOPMETAL2 PASS: {shapes} TopMetal2 shapes, {wide_count} wider than {WIDE_UM} um, "
        f"none within {SPACE_UM} um of another over {RUN_UM} um"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
