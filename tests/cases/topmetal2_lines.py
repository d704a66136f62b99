#!/usr/bin/env python3
"""TopMetal2 test layouts for the TM2.bR check: 'close' breaks the rule, 'clear' keeps it."""

import sys

import klayout.db as kdb


def line(cell, layer, x, y, width, length):
    cell.shapes(layer).insert(kdb.DBox(x, y, x + length, y + width))


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("close", "clear"):
        print("usage: topmetal2_lines.py close|clear OUT.gds")
        return 1
    variant, out = sys.argv[1:]

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_" + variant)
    metal = layout.layer(134, 0)

    # A 6 um strap, then a 2 um line above it with a 200 um parallel run
    line(top, metal, 0.0, 0.0, 6.0, 200.0)
    gap = 4.0 if variant == "close" else 5.0
    line(top, metal, 0.0, 6.0 + gap, 2.0, 200.0)

    # Cases the rule allows: a 40 um run at 4 um, and two 4 um lines at 3 um
    line(top, metal, 300.0, 0.0, 6.0, 200.0)
    line(top, metal, 380.0, 10.0, 2.0, 40.0)
    line(top, metal, 600.0, 0.0, 4.0, 200.0)
    line(top, metal, 600.0, 7.0, 4.0, 200.0)

    layout.write(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
