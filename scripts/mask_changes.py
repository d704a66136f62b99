"""Masks that change between two GDS files of the block, layer by layer."""

import argparse
import collections
import sys

import klayout.db as kdb

# Datatype of the fill shapes
FILL = 22

# The kit's drawn layers by GDS number, as the mask list names them
MASKS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
    19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 46: "PWell", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
    189: "prBoundary",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the release before")
    parser.add_argument("--after", required=True, help="GDS of the new release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", nargs="*", default=[], help="masks that may change")
    parser.add_argument("--out", required=True, help="table of the masks")
    parser.add_argument("--fill-reach", action="store_true",
                        help="also measure how far changed metal fill lies from changed wires")
    return parser.parse_args()


def shape_key(shape):
    if shape.is_text():
        return None
    polygon = shape.polygon
    if polygon is None:
        return None
    return str(polygon)


def cell_shapes(layout, cell):
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            key = shape_key(shape)
            if key is not None:
                shapes[info.layer][(info.datatype, key)] += 1
    return shapes


def placements(layout, top):
    count = collections.Counter({top.cell_index(): 1})
    order = [top.cell_index()]
    seen = set(order)
    position = 0
    while position < len(order):
        parent = layout.cell(order[position])
        position += 1
        for instance in parent.each_inst():
            child = instance.cell_index
            count[child] += count[parent.cell_index()] * instance.size()
            if child not in seen:
                seen.add(child)
                order.append(child)
    return count


FLAT = {}


def flat_shapes(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in FLAT:
        counts = collections.Counter()
        for index in layout.layer_indexes():
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                counts[layout.get_info(index).layer] += 1
                iterator.next()
        FLAT[key] = counts
    return FLAT[key]


def instances(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(instance.cell.name, str(instance.cplx_trans), instance.size())] += 1
    return found


def main():
    arguments = parse_arguments()
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"MASK CHANGES FAIL: no cell {arguments.top} in {path}")
        layouts.append((layout, top))
    (before, before_top), (after, after_top) = layouts
    if before.dbu != after.dbu:
        sys.exit("MASK CHANGES FAIL: the two files have different database units")

    # Placements of every cell in the new layout weight its changes
    weight = placements(after, after_top)
    changed = collections.Counter()
    fill_changed = collections.Counter()
    cells_changed = collections.defaultdict(set)
    names = sorted({cell.name for cell in after.each_cell()} | {cell.name for cell in before.each_cell()})
    for name in names:
        old_cell = before.cell(name)
        new_cell = after.cell(name)
        if old_cell is None or new_cell is None:
            cells_changed["(cells)"].add(name)
            continue
        if old_cell.is_top() != new_cell.is_top():
            sys.exit(f"MASK CHANGES FAIL: {name} is a top cell in one file only")
        times = max(weight.get(new_cell.cell_index(), 0), 1)

        # A placement added or taken away changes every layer of what it places
        old_places = instances(old_cell)
        new_places = instances(new_cell)
        for (child, trans, size), count in ((old_places - new_places) + (new_places - old_places)).items():
            layout = after if after.cell(child) is not None else before
            for layer, shapes in flat_shapes(layout, layout.cell(child)).items():
                changed[layer] += shapes * size * count * times
                cells_changed[layer].add(name)
        old_shapes = cell_shapes(before, old_cell)
        new_shapes = cell_shapes(after, new_cell)
        for layer in set(old_shapes) | set(new_shapes):
            difference = (old_shapes.get(layer, collections.Counter()) - new_shapes.get(layer, collections.Counter())) \
                + (new_shapes.get(layer, collections.Counter()) - old_shapes.get(layer, collections.Counter()))
            count = sum(difference.values())
            if count:
                changed[layer] += count * times
                fill_changed[layer] += sum(value for (datatype, _), value in difference.items() if datatype == FILL) * times
                cells_changed[layer].add(name)

    # How far from a changed wire, on its layer or the metal beside, the
    # changed fill lies
    reach_lines = []
    if arguments.fill_reach:
        stack = [8, 10, 30, 50, 67]
        def region(layout, top, layer, datatype):
            index = layout.find_layer(layer, datatype)
            return kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        wires = {}
        for layer in stack:
            wires[layer] = region(before, before_top, layer, 0) ^ region(after, after_top, layer, 0)
        for position, layer in enumerate(stack):
            fill = region(before, before_top, layer, FILL) ^ region(after, after_top, layer, FILL)
            if fill.is_empty():
                reach_lines.append(f"# fill reach {MASKS[layer]}: no fill changed")
                continue
            near = kdb.Region()
            for other in stack[max(0, position - 1):position + 2]:
                near += wires[other]
            reach = None
            for distance in (1, 2, 5, 10, 20, 50, 100):
                grown = near.sized(int(round(distance / after.dbu)))
                if fill.outside(grown).is_empty():
                    reach = distance
                    break
            text = f"within {reach} um" if reach else "some beyond 100 um"
            reach_lines.append(f"# fill reach {MASKS[layer]}: {fill.count()} changed fill shapes, all {text} "
                               f"of a changed wire on the layer or the metal beside" if reach else
                               f"# fill reach {MASKS[layer]}: {fill.count()} changed fill shapes, {text}")

    allowed = set(arguments.allowed)
    failures = []
    with open(arguments.out, "w") as out:
        out.write(f"# Masks of {arguments.after} against {arguments.before}, made by scripts/mask_changes.py\n")
        out.write("# layer mask shapes_changed of_them_fill cells status\n")
        layers = sorted({info.layer for layout, _ in layouts for info in
                         (layout.get_info(index) for index in layout.layer_indexes())})
        for layer in layers:
            name = MASKS.get(layer, f"layer{layer}")
            status = "changed" if changed[layer] else "same"
            if changed[layer] and name not in allowed:
                status = "CHANGED, NOT ALLOWED"
                failures.append(name)
            out.write(f"{layer} {name} {changed[layer]} {fill_changed[layer]} {len(cells_changed[layer])} {status}\n")
        for line in reach_lines:
            out.write(line + "\n")
        if cells_changed["(cells)"]:
            out.write(f"# cells in one file only: {' '.join(sorted(cells_changed['(cells)'])[:10])}\n")
    print(open(arguments.out).read(), end="")
    if failures:
        print(f"MASK CHANGES FAIL: {', '.join(failures)} changed")
        sys.exit(1)
    print(f"MASK CHANGES PASS: only {', '.join(sorted(n for n in allowed if n in set(MASKS.get(l) for l in changed if changed[l])))} changed")


if __name__ == "__main__":
    main()
