"""Inputs of the kit's fill generator for a routed block."""

import argparse
import os
import sys

import klayout.db as kdb

EDGE_SEAL = (39, 0)
NOFILL = 23
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Layers that the rules of Activ and GatPoly fill measure from: Activ, GatPoly,
# Cont, pSD, nSD block, SalBlock, NWell, PWell block and TRANS
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (46, 21), (26, 0)]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True, help="unfilled GDS of the block")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the DEF, technology first")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--edge", type=float, required=True, help="fill-free margin inside the die, um")
    parser.add_argument("--clock-keepout", type=float, required=True, help="um around clock wires")
    parser.add_argument("--critical-nets", help="file of nets, one a line, that fill keeps further from")
    parser.add_argument("--critical-keepout", type=float, default=0.0,
                        help="um around those nets' wires, on their layer and the layers above and below")
    parser.add_argument("--macro-layers", required=True, help="layers kept clear over the macros")
    parser.add_argument("--macro-pin-band", type=float, required=True,
                        help="depth of the band kept clear outside a macro's pin edge, um")
    parser.add_argument("--device-margin", type=float, required=True,
                        help="um around each instance's device layers")
    parser.add_argument("--metal-out", required=True)
    parser.add_argument("--activ-out", required=True)
    return parser.parse_args()


def read_def(arguments):
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(arguments.map_file)
    config.lef_files = [os.path.abspath(name) for name in arguments.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_labels = False
    config.net_property_name = "net"
    config.instance_property_name = "instance"
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    return layout


def die_area(def_file, dbu):
    """The DEF's DIEAREA rectangle in database units of the layout."""
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "UNITS":
                units = int(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    sys.exit(f"DIEAREA of {def_file} is no rectangle")
                scale = 1.0 / units / dbu
                return kdb.Box(*(int(round(number * scale)) for number in numbers))
    sys.exit(f"no DIEAREA in {def_file}")


def clock_nets(def_file):
    """Names of the nets that the DEF marks USE CLOCK."""
    names = set()
    in_nets = False
    current = None
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                current = words[1].replace("\\", "")
            if "USE" in words and current is not None:
                use = words[words.index("USE") + 1]
                if use == "CLOCK":
                    names.add(current)
    return names


def clock_wires(routed, names, layer):
    """Routing and via shapes of the named nets (clock nets, or others) on one GDS layer, in the top cell's frame."""
    top = routed.top_cell()
    index = routed.find_layer(layer, 0)
    wires = kdb.Region()
    if index is None:
        return wires
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and net.replace("\\", "") in names:
            wires.insert(shape.polygon)
    for instance in top.each_inst():
        net = instance.property("net")
        if net is None or net.replace("\\", "") not in names:
            continue
        via = kdb.Region(instance.cell.begin_shapes_rec(index))
        wires += via.transformed(instance.cplx_trans)
    return wires


def frame(die, edge, dbu):
    outer = die.enlarged(int(round(20.0 / dbu)))
    hole = die.enlarged(-int(round(edge / dbu)))
    polygon = kdb.Polygon(outer)
    polygon.insert_hole(hole)
    return polygon


def main():
    arguments = parse_arguments()

    # Block macros and instances from the DEF
    routed = read_def(arguments)
    top = routed.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")
    dbu = routed.dbu
    die = die_area(arguments.def_file, dbu)

    macro_sizes = {}
    for name in arguments.lef[1:]:
        with open(name) as lef:
            macro = None
            size = None
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                    size = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and macro is not None:
                    macro_sizes[macro] = None
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    if macro in macro_sizes:
                        macro_sizes[macro] = size
                    macro = None
    band = int(round(arguments.macro_pin_band / dbu))
    macros = kdb.Region()
    pin_bands = kdb.Region()
    for instance in top.each_inst():
        size = macro_sizes.get(instance.cell.name)
        if size is None:
            continue
        width = int(round(size[0] / dbu))
        height = int(round(size[1] / dbu))
        macros.insert(kdb.Box(0, 0, width, height).transformed(instance.trans))
        pin_bands.insert(kdb.Box(0, -band, width, 0).transformed(instance.trans))
    if macros.is_empty():
        sys.exit(f"no macro of {sorted(macro_sizes)} placed in {arguments.def_file}")
    print(f"fill prepare: {macros.count()} macros, pin bands {arguments.macro_pin_band} um deep")

    # Clock wires
    names = clock_nets(arguments.def_file)
    if not names:
        sys.exit(f"no net with USE CLOCK in {arguments.def_file}")
    clock_keepout = int(round(arguments.clock_keepout / dbu))
    clock_zones = {}
    for name in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
        wires = clock_wires(routed, names, LAYERS[name])
        if wires.is_empty():
            continue
        clock_zones[name] = wires.sized(clock_keepout)
        print(f"fill prepare: {wires.count()} clock shapes of {len(names)} nets on {name}, "
              f"kept {arguments.clock_keepout} um clear")
    if not clock_zones:
        sys.exit("no routed clock wire found")

    # Wires of the nets on the setup paths with least slack: fill keeps the
    # keep-out from them on their own layer and on the layers above and below,
    # where it would face them across the dielectric
    critical_zones = {}
    if arguments.critical_nets:
        with open(arguments.critical_nets) as lines:
            critical = {line.strip().replace("\\", "") for line in lines if line.strip() and not line.startswith("#")}
        if not critical:
            sys.exit(f"no net in {arguments.critical_nets}")
        critical_keepout = int(round(arguments.critical_keepout / dbu))
        stack = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
        wires = {name: clock_wires(routed, critical, LAYERS[name]) for name in stack}
        found = sum(region.count() for region in wires.values())
        if found == 0:
            sys.exit(f"no routed wire of the nets in {arguments.critical_nets}")
        for position, name in enumerate(stack):
            near = kdb.Region()
            for other in stack[max(0, position - 1):position + 2]:
                near += wires[other]
            if not near.is_empty():
                critical_zones[name] = near.sized(critical_keepout)
        print(f"fill prepare: {found} shapes of {len(critical)} critical nets, kept {arguments.critical_keepout} um "
              f"clear on their layers and the layers beside")

    # Metal input: the block as it is, the frame and the keep-outs
    layout = kdb.Layout()
    layout.read(arguments.gds)
    block = layout.cell(arguments.top)
    if block is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    if abs(layout.dbu - dbu) > 1e-9:
        sys.exit(f"database units differ: GDS {layout.dbu}, DEF {dbu}")
    if not block.bbox().inside(die):
        sys.exit(f"GDS extent {block.bbox()} lies outside the die {die}")

    seal = frame(die, arguments.edge, dbu)
    block.shapes(layout.layer(*EDGE_SEAL)).insert(seal)
    macro_layers = arguments.macro_layers.split()
    for name in macro_layers:
        if name not in LAYERS:
            sys.exit(f"unknown layer {name} in --macro-layers")
        block.shapes(layout.layer(LAYERS[name], NOFILL)).insert(macros)
    for name in SIGNAL_LAYERS:
        block.shapes(layout.layer(LAYERS[name], NOFILL)).insert(pin_bands)
    for name, zone in clock_zones.items():
        block.shapes(layout.layer(LAYERS[name], NOFILL)).insert(zone)
    for name, zone in critical_zones.items():
        block.shapes(layout.layer(LAYERS[name], NOFILL)).insert(zone)
    layout.write(arguments.metal_out)

    # Activ and GatPoly input. Given the whole block, the kit's step had not
    # ended after half an hour on a die of this size, so it gets the die and
    # one nofill marker for each placed instance instead: the box of the
    # instance's device layers, grown by the largest distance that the fill
    # keeps from them (1.5 um from PWell block, AFil.i). No tile would fit in
    # the rows anyway, since the filler cells carry Activ and GatPoly of their
    # own, and the device layers never go over a cell.
    margin = int(round(arguments.device_margin / dbu))
    device_indexes = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
    device_box = {}
    for cell in layout.each_cell():
        if cell.cell_index() == block.cell_index():
            continue
        extent = kdb.Box()
        for index in device_indexes:
            extent += cell.bbox_per_layer(index)
        device_box[cell.cell_index()] = extent
    devices = kdb.Region()
    for instance in block.each_inst():
        extent = device_box.get(instance.cell_index)
        if extent is None or extent.empty():
            continue
        if instance.is_regular_array():
            sys.exit(f"array instance of {instance.cell.name} in {arguments.top}")
        devices.insert(extent.transformed(instance.cplx_trans))
    for index in device_indexes:
        if not block.shapes(index).is_empty():
            sys.exit(f"device shapes on {layout.get_info(index)} in the top cell {arguments.top}")
    devices = devices.sized(margin)
    devices.merge()
    print(f"fill prepare: {len(device_box)} cells, device boxes grown by {arguments.device_margin} um, "
          f"{devices.area() * dbu * dbu / (die.area() * dbu * dbu) * 100:.1f}% of the die")

    reduced = kdb.Layout()
    reduced.dbu = dbu
    reduced_top = reduced.create_cell(arguments.top)
    reduced_top.shapes(reduced.layer(*EDGE_SEAL)).insert(seal)
    reduced_top.shapes(reduced.layer(LAYERS["Activ"], NOFILL)).insert(devices)
    reduced_top.shapes(reduced.layer(LAYERS["GatPoly"], NOFILL)).insert(devices)
    reduced.write(arguments.activ_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
