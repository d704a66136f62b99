#!/usr/bin/env python3
"""Picture of the ECO's layout, with the cells it added in red

Fillers and decap cells in the rows are left out, like the empty rows they
stand in.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the database the ECO started from")
    parser.add_argument("--def", dest="final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spare report of a metal-only ECO, whose spares are marked")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, _, before = read_components(args.start)
    units, die, after = read_components(args.final)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    old_cells = layout.layer(3, 0)
    new_cells = layout.layer(4, 0)
    top.shapes(outline).insert(db.Box(*die))
    added = 0
    decaps = 0

    # Spares that a metal-only ECO put to use, marked 20 um wide to be seen
    used = set()
    if args.used:
        used = {line.split()[2] for line in open(args.used) if line.startswith("gate ")}
    for name in sorted(used):
        master, x, y, orient = after[name]
        half = 10 * units
        top.shapes(new_cells).insert(db.Box(x - half, y - half, x + half, y + half))
    for name, (master, x, y, orient) in after.items():
        if master.startswith("sg13g2_decap"):
            decaps += 1
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master.startswith("RM_"):
            top.shapes(macros).insert(box)
        elif name in before:
            top.shapes(old_cells).insert(box)
        else:
            top.shapes(new_cells).insert(box)
            added += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for layer, color, pattern in ((outline, 0x000000, 1), (macros, 0x6080c0, 0), (old_cells, 0xc8c8c8, 0), (new_cells, 0xe00000, 0)):
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 2 if layer == new_cells else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 1200, 760)
    print(f"ECO PICTURE {args.out}: {added} cells added and {len(used)} spares used, in red; "
          f"{decaps} decap cells left out with the fillers")


if __name__ == "__main__":
    main()
