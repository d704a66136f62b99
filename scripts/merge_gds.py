"""Stream a routed DEF to GDS, with the layouts of the cells and macros merged in."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF the DEF was written with, technology first")
    parser.add_argument("--gds", action="append", required=True,
                        help="GDS of the cells and macros")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def def_counts(def_file):
    """Counts the components and the vias placed in the nets and special nets."""
    components = 0
    vias = 0
    section = None
    via_pattern = re.compile(r"\)\s+([A-Za-z_][^\s()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    keywords = {"RECT", "NEW", "MASK", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "VIRTUAL"}
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components += 1
            elif section in ("NETS", "SPECIALNETS"):
                for name, columns, rows in via_pattern.findall(line):
                    if name not in keywords:
                        vias += int(columns) * int(rows) if columns else 1
    return components, vias


def main():
    arguments = parse_arguments()

    # LEF paths are made absolute here. Relative ones would be taken from the
    # DEF's folder, and the vias of the technology LEF would go missing with
    # no more than a warning.
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(arguments.map_file)
    config.lef_files = [os.path.abspath(name) for name in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(name) for name in arguments.gds]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_inst_names = False
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")
    failures = []

    # Every instance must have a drawn layout
    components, def_vias = def_counts(arguments.def_file)
    placed = 0
    via_instances = 0
    masters = set()
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        count = instance.size() if instance.is_regular_array() else 1
        if cell.name.lower().startswith("via"):
            via_instances += count
            continue
        placed += count
        masters.add(cell.name)
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.add(cell.name)
    if empty:
        failures.append(f"cells without a layout: {' '.join(sorted(empty))}")
    print(f"components: {components} in the DEF, {placed} in the GDS")
    if placed < components:
        failures.append("components are missing from the GDS")

    # Every via layer of the routing must come through
    for name, (number, datatype) in {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0),
                                     "Via4": (66, 0)}.items():
        index = layout.find_layer(number, datatype)
        cuts = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells([layout.cell(name).cell_index() for name in masters])
            while not iterator.at_end():
                cuts += 1
                iterator.next()
        print(f"{name}: {cuts} cuts in the routing")
        if cuts == 0:
            failures.append(f"no {name} cuts in the routing")
    print(f"vias: {def_vias} in the DEF, {via_instances} in the GDS")
    if via_instances != def_vias:
        failures.append("the GDS holds another number of vias than the DEF")

    if failures:
        for failure in failures:
            print(f"error: {failure}")
        sys.exit(1)

    # Without timestamps two runs of the same layout give the same file, so
    # the GDS can be matched by its checksum.
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
