#!/usr/bin/env python3
"""Metal fill list for a routed DEF: 1 um squares on Metal1 to Metal5, clear of the block's own metal."""

import argparse
import re

import numpy

# Square, distance between squares and distance to other metal, in um, after
# the kit's metal filler (M1Fil to M5Fil)
SQUARE = 1.0
PITCH = {"Metal1": 2.5, "Metal2": 2.5, "Metal3": 3.0, "Metal4": 3.0, "Metal5": 3.0}
CLEARANCE = 0.42
# Half the side of a via's landing pad, which the DEF gives only by name
VIA_PAD = 0.3
# The SRAMs hold their own metal up to Metal4, and the cell rows on Metal1
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
ROW_HEIGHT = 3.78


def lef_widths(lef_files):
    widths, layer = {}, None
    for lef_file in lef_files:
        for line in open(lef_file):
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer in PITCH and layer not in widths:
                widths[layer] = float(words[1])
    return widths


def def_routes(text, dbu, widths):
    """Rectangles in um by layer from the routes of every net."""
    rectangles = {layer: [] for layer in PITCH}

    def add(layer, x1, y1, x2, y2, grow):
        if layer in rectangles:
            rectangles[layer].append((min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow))

    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (section, section), text, re.S).group(1)
        for statement in body.split(";"):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer, width, last, index = None, 0.0, None, 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer, last = words[index + 1], None
                    width = widths.get(layer, 0.0)
                    index += 2
                    if section == "SPECIALNETS" and index < len(words) and re.fullmatch(r"\d+", words[index]):
                        width = float(words[index]) / dbu
                        index += 1
                    continue
                if word == "(" and layer is not None:
                    close = words.index(")", index)
                    point = words[index + 1:close]
                    x = last[0] if point[0] == "*" else float(point[0]) / dbu
                    y = last[1] if point[1] == "*" else float(point[1]) / dbu
                    if last is not None:
                        add(layer, last[0], last[1], x, y, width / 2)
                    last = (x, y)
                    index = close + 1
                    continue
                if word == "RECT" and layer is not None:
                    close = words.index(")", index + 1)
                    x1, y1, x2, y2 = (float(value) / dbu for value in words[index + 2:close])
                    if last is not None:
                        add(layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, 0.0)
                    index = close + 1
                    continue
                if last is not None and re.match(r"(?i)via|.*_via", word):
                    match = re.search(r"(?i)via(\d)", word)
                    if match:
                        lower = int(match.group(1))
                        for number in (lower, lower + 1):
                            add(f"Metal{number}", last[0], last[1], last[0], last[1], VIA_PAD)
                index += 1
    return rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--window", action="append", default=[], help="x1,y1,x2,y2 in um; the whole die by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rectangles = def_routes(text, dbu, lef_widths(args.lef))

    # SRAMs from their size in the LEF, and the cell rows on Metal1
    size = None
    for lef_file in args.lef:
        match = re.search(r"MACRO %s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)" % re.escape(args.macro), open(lef_file).read(), re.S)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    for x, y, orient in re.findall(r"-\s+\S+\s+%s\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % re.escape(args.macro), text):
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        for layer in SRAM_LAYERS:
            rectangles[layer].append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    for x, y, count, step in re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text):
        x1, y1 = int(x) / dbu, int(y) / dbu
        rectangles["Metal1"].append((x1, y1, x1 + int(count) * int(step) / dbu, y1 + ROW_HEIGHT))

    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / dbu for value in area.groups()]
    windows = [[float(value) for value in window.split(",")] for window in args.window] or [die]

    written = 0
    with open(args.out, "w") as out:
        for layer, pitch in PITCH.items():
            xs = numpy.arange(die[0] + CLEARANCE, die[2] - SQUARE - CLEARANCE, pitch)
            ys = numpy.arange(die[1] + CLEARANCE, die[3] - SQUARE - CLEARANCE, pitch)
            free = numpy.zeros((len(xs), len(ys)), dtype=bool)
            for x1, y1, x2, y2 in windows:
                free[numpy.ix_((xs >= x1) & (xs + SQUARE <= x2), (ys >= y1) & (ys + SQUARE <= y2))] = True
            for x1, y1, x2, y2 in rectangles[layer]:
                # squares whose clearance band overlaps the shape
                i1 = max(0, int(numpy.ceil((x1 - CLEARANCE - SQUARE - xs[0]) / pitch)))
                i2 = int(numpy.floor((x2 + CLEARANCE - xs[0]) / pitch))
                j1 = max(0, int(numpy.ceil((y1 - CLEARANCE - SQUARE - ys[0]) / pitch)))
                j2 = int(numpy.floor((y2 + CLEARANCE - ys[0]) / pitch))
                if i2 >= i1 and j2 >= j1:
                    free[i1:i2 + 1, j1:j2 + 1] = False
            for i, j in zip(*numpy.nonzero(free)):
                x, y = round(xs[i] * dbu), round(ys[j] * dbu)
                out.write(f"{layer} {x} {y} {x + round(SQUARE * dbu)} {y + round(SQUARE * dbu)}\n")
                written += 1
            print(f"{layer}: {int(free.sum())} squares")
    print(f"{written} squares in {args.out}")


if __name__ == "__main__":
    main()
