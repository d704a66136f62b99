"""Filler places where a decap cell fits beside the routed Metal1.

The ECO stage of a release that sets ECO_DECAPS swaps filler cells for decap
cells of the same sites, which carry more Activ and Metal1 than the fillers
and so raise the block's density under the kit's rules. The block is already
routed, so a decap goes only where its Metal1, apart from its rails, keeps a
clearance from every other Metal1 shape that the router sees: wires, the
Metal1 of vias, and the pins and obstructions of the cells beside it.

Each filler whose master is given with --slots is cut into slots of the
decap's width; each slot gets the decap or, where the decap does not fit,
a filler of that width. The list holds one line per filler that changes:

    FILLER_NAME MASTER MASTER ...   (one master per slot, left to right in x)

Reads the routed DEF with the LEF views (klayout.db), writes the list.
"""

import argparse
import re
import sys
import time

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, with its fillers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--decap", required=True, help="decap master")
    parser.add_argument("--spacer", required=True, help="filler master of the decap's width, for a slot it misses")
    parser.add_argument("--slots", nargs="+", required=True, help="filler masters to cut into slots, FILLER=N")
    parser.add_argument("--clearance", type=float, required=True, help="um between the decap's inner Metal1 and any other")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def lef_macro(lef_files, name):
    """Size and Metal1 rectangles of a macro, from the LEF text."""
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
        if not match:
            continue
        body = match.group(1)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "Metal1":
                rects.append(tuple(float(value) for value in words[1:5]))
        if not size:
            sys.exit(f"decap select: {name} has no SIZE")
        return float(size.group(1)), float(size.group(2)), rects
    sys.exit(f"decap select: no MACRO {name} in {lef_files}")


DEF_ORIENT = {"N": kdb.Trans.R0, "S": kdb.Trans.R180, "FN": kdb.Trans.M90, "FS": kdb.Trans.M0,
              "W": kdb.Trans.R90, "E": kdb.Trans.R270, "FW": kdb.Trans.M45, "FE": kdb.Trans.M135}


def placed(box, orient, x, y):
    """The transformation that puts a cell of outline box at DEF location x, y in orient."""
    rotation = kdb.Trans(DEF_ORIENT[orient], 0, 0)
    moved = rotation * box
    return kdb.Trans(x - moved.left, y - moved.bottom) * rotation


def main():
    arguments = parse_arguments()
    start = time.time()
    slot_count = {}
    for item in arguments.slots:
        name, _, count = item.partition("=")
        if not count.isdigit() or int(count) < 1:
            sys.exit(f"decap select: --slots {item}: give FILLER=N")
        slot_count[name] = int(count)

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.macro_resolution_mode = 1
    config.produce_lef_pins = True
    config.produce_obstructions = True
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    dbu = layout.dbu
    top = layout.top_cell()

    # Rows give the rail bands: every row edge carries a Metal1 rail
    decap_width, height, decap_rects = lef_macro(arguments.lef, arguments.decap)
    spacer_width, _, _ = lef_macro(arguments.lef, arguments.spacer)
    if abs(spacer_width - decap_width) > 1e-6:
        sys.exit(f"decap select: {arguments.spacer} is {spacer_width} um wide, {arguments.decap} {decap_width} um")
    rail_half = None
    for rect in decap_rects:
        x1, y1, x2, y2 = rect
        if x1 <= 0 and x2 >= decap_width and y1 < 0 < y2:
            rail_half = y2
    if rail_half is None:
        sys.exit(f"decap select: {arguments.decap} shows no rail on Metal1")
    rows = set()
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("ROW "):
                words = line.split()
                rows.add(int(words[4]))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        sys.exit("decap select: the DEF has no ROW")
    row_height = int(round(height / dbu))
    edges = sorted(rows | {y + row_height for y in rows})
    die = top.bbox()
    half = int(round(rail_half / dbu))
    rails = kdb.Region([kdb.Box(die.left, y - half, die.right, y + half) for y in edges])

    # Every Metal1 shape that the router sees; the rail bands go, fillers' rails with them
    metal1 = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in ("Metal1", "Metal1.PIN", "Metal1.OBS"):
            shapes = top.begin_shapes_rec(index)
            metal1.insert(shapes)
    obstacles = metal1 - rails

    # The decap's inner Metal1, grown by the clearance, in cell coordinates
    inner = kdb.Region([kdb.Box(int(round(x1 / dbu)), int(round(y1 / dbu)), int(round(x2 / dbu)), int(round(y2 / dbu)))
                        for x1, y1, x2, y2 in decap_rects]).merged()
    cell_rails = kdb.Region([kdb.Box(0, -half, int(round(decap_width / dbu)), half),
                             kdb.Box(0, row_height - half, int(round(decap_width / dbu)), row_height + half)])
    inner = (inner - cell_rails).sized(int(round(arguments.clearance / dbu)))
    outline = kdb.Box(0, 0, int(round(decap_width / dbu)), row_height)

    # Slots of every filler to cut
    fillers = []
    with open(arguments.def_file) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("decap select: the DEF has no COMPONENTS")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(components.group(1)):
        name, master, x, y, orient = match.groups()
        if master in slot_count:
            fillers.append((name, master, int(x), int(y), orient))
    if not fillers:
        sys.exit("decap select: no filler of " + " ".join(slot_count) + " in the DEF")

    slot_step = int(round(decap_width / dbu))
    candidates = kdb.Region()
    candidates.merged_semantics = False
    slot_of = {}
    for filler_index, (name, master, x, y, orient) in enumerate(fillers):
        for slot in range(slot_count[master]):
            trans = placed(outline, orient, x + slot * slot_step, y)
            for polygon in inner.each():
                shape = polygon.transformed(trans)
                candidates.insert(shape)
                slot_of.setdefault((shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top),
                                   []).append((filler_index, slot))
    obstacles.merged_semantics = True
    hit = candidates.interacting(obstacles)
    missed = set()
    for polygon in hit.each():
        box = polygon.bbox()
        for key in slot_of.get((box.left, box.bottom, box.right, box.top), []):
            missed.add(key)

    decaps = 0
    with open(arguments.out, "w") as out:
        out.write(f"# decap select: {arguments.decap} in slots of {' '.join(f'{k}={v}' for k, v in slot_count.items())},"
                  f" {arguments.clearance} um from other Metal1; generated by flow/decap_select.py\n")
        for filler_index, (name, master, x, y, orient) in enumerate(fillers):
            masters = [arguments.spacer if (filler_index, slot) in missed else arguments.decap
                       for slot in range(slot_count[master])]
            decaps += masters.count(arguments.decap)
            if arguments.decap in masters:
                out.write(f"{name} {' '.join(masters)}\n")
    slots = sum(slot_count[master] for _, master, _, _, _ in fillers)
    print(f"decap select: {len(fillers)} fillers, {slots} slots, {decaps} decaps, "
          f"{len(missed)} slots too near other Metal1, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
