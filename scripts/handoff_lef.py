"""Compare the hand-off LEF, as the layout tool read it, with the final DEF and the pin settings."""

import argparse
import fnmatch
import re
import sys

# TopMetal1 carries the block's grid, so it is blocked like the signal layers
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"
# How far round a pin the obstruction may stay open, in um
PIN_WINDOW = 1.0


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="table written by handoff_lef.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="layout settings with pin_sides")
    parser.add_argument("--report", required=True, help="result table to write")
    return parser.parse_args()


def to_nm(text):
    return round(float(text) * 1000)


def read_table(path):
    lef = {"size": None, "class": None, "spacing": {}, "pins": {}, "obs": {}}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and len(words) == 3:
                lef["size"] = (to_nm(words[1]), to_nm(words[2]))
            elif key == "CLASS" and len(words) == 2:
                lef["class"] = words[1]
            elif key == "SPACING" and len(words) == 3:
                lef["spacing"][words[1]] = to_nm(words[2])
            elif key == "PIN" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                pin = lef["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
                pin["shapes"].add((layer, tuple(to_nm(value) for value in words[5:9])))
            elif key == "OBS" and len(words) == 6:
                lef["obs"].setdefault(words[1], []).append(tuple(to_nm(value) for value in words[2:6]))
            elif key == "END" and len(words) == 1:
                ended = True
            else:
                raise ParseError(f"{path}:{number}: not understood: {line.strip()}")
    if not ended or lef["size"] is None:
        raise ParseError(f"{path} is cut short")
    return lef


def read_def(path):
    design = {"die": None, "pins": {}, "stripes": {}}
    section = None
    pin = None
    net = None
    offsets = []
    die_pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
    layer_pattern = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    stripe_pattern = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS") and text.split()[3] != "1000":
                raise ParseError(f"{path}: DEF units are not 1000 a micron")
            match = die_pattern.match(text)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                if (x0, y0) != (0, 0):
                    raise ParseError(f"{path}: the die does not start at the origin")
                design["die"] = (x1, y1)
                continue
            if text.startswith("PINS "):
                section = "PINS"
                continue
            if text.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
                continue
            if text.startswith("END PINS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "PINS":
                if text.startswith("- "):
                    words = text.split()
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                    for index, word in enumerate(words):
                        if word == "DIRECTION":
                            pin["direction"] = words[index + 1]
                        elif word == "USE":
                            pin["use"] = words[index + 1]
                    design["pins"][pin["name"]] = pin
                    offsets = []
                match = layer_pattern.search(text)
                if match:
                    layer = match.group(1)
                    offsets.append((layer, tuple(map(int, match.groups()[1:]))))
                match = place_pattern.search(text)
                if match:
                    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orientation != "N":
                        raise ParseError(f"{path}: pin {pin['name']} has orientation {orientation}")
                    for layer, (a, b, c, d) in offsets:
                        pin["shapes"].add((layer, (x + a, y + b, x + c, y + d)))
                    offsets = []
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                for match in stripe_pattern.finditer(text):
                    layer, width, x0, y0, x1, y1 = match.groups()
                    if layer != SUPPLY_LAYER:
                        continue
                    x0, y0, width = int(x0), int(y0), int(width)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if y0 != y1:
                        raise ParseError(f"{path}: {net} has an upright {layer} stripe")
                    half = width // 2
                    rectangle = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    design["stripes"].setdefault(net, set()).add((layer, rectangle))
    if design["die"] is None or not design["pins"]:
        raise ParseError(f"{path} has no DIEAREA or no PINS")
    return design


def read_settings(path):
    with open(path) as source:
        text = source.read()
    block = re.search(r"^set pin_sides \{\n(.*?)^\}", text, re.M | re.S)
    horizontal = re.search(r"^set pin_layer_horizontal\s+(\S+)", text, re.M)
    vertical = re.search(r"^set pin_layer_vertical\s+(\S+)", text, re.M)
    if not block or not horizontal or not vertical:
        raise ParseError(f"{path} has no pin_sides or pin layers")
    sides = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*(\S+)\s+\{(left|right|top|bottom) \w+\}\s*$", line)
        if not match:
            raise ParseError(f"{path}: pin side not understood: {line.strip()}")
        sides.append(match.groups())
    layers = {"left": horizontal.group(1), "right": horizontal.group(1),
              "top": vertical.group(1), "bottom": vertical.group(1)}
    return sides, layers


def union_area(rectangles):
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for x0, x1 in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= x0 and r[2] >= x1)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grown(rectangle, amount, die):
    return (max(0, rectangle[0] - amount), max(0, rectangle[1] - amount),
            min(die[0], rectangle[2] + amount), min(die[1], rectangle[3] + amount))


def main():
    arguments = parse_arguments()
    try:
        lef = read_table(arguments.table)
        design = read_def(arguments.def_file)
        sides, side_layers = read_settings(arguments.settings)
    except (OSError, ParseError) as error:
        print(f"LEF FAIL cannot read the inputs: {error}")
        return 1

    results = []

    def check(passed, what):
        results.append((passed, what))
        print(f"{'PASS' if passed else 'FAIL'}  {what}")

    width, height = design["die"]
    check(lef["class"] == "BLOCK", f"macro class {lef['class']}")
    check(lef["size"] == design["die"],
          f"size {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um against the die "
          f"{width / 1000:.3f} x {height / 1000:.3f} um")

    missing = sorted(set(design["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    check(not missing and not extra,
          f"{len(lef['pins'])} pins against {len(design['pins'])} in the DEF"
          + (f", missing {' '.join(missing[:5])}" if missing else "")
          + (f", extra {' '.join(extra[:5])}" if extra else ""))

    # Signal pins
    misplaced, wrong_side, unassigned, turned = [], [], [], []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or name not in design["pins"]:
            continue
        reference = design["pins"][name]
        if pin["shapes"] != reference["shapes"]:
            misplaced.append(name)
        if pin["direction"] != reference["direction"]:
            turned.append(name)
        side = next((side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            unassigned.append(name)
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            on_edge = {"left": x0 == 0, "right": x1 == width, "bottom": y0 == 0, "top": y1 == height}[side]
            if layer != side_layers[side] or not on_edge:
                wrong_side.append(name)
                break
    signal_count = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    check(not unassigned, f"every signal pin has a side in the settings{': ' + ' '.join(unassigned[:5]) if unassigned else ''}")
    check(not wrong_side, f"{signal_count - len(wrong_side)} of {signal_count} signal pins on their edge and layer"
          + (f", off: {' '.join(wrong_side[:5])}" if wrong_side else ""))
    check(not misplaced, f"{signal_count - len(misplaced)} of {signal_count} signal pins at the DEF's position"
          + (f", off: {' '.join(misplaced[:5])}" if misplaced else ""))
    check(not turned, f"pin directions as in the DEF{': ' + ' '.join(turned[:5]) if turned else ''}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            check(False, f"{name} is a pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        stripes = design["stripes"].get(name, set())
        check(pin["use"] == use and layers == {SUPPLY_LAYER} and pin["shapes"] == stripes
              and pin["shapes"] == design["pins"].get(name, {}).get("shapes"),
              f"{name} is {len(pin['shapes'])} {SUPPLY_LAYER} shapes, the DEF has {len(stripes)} straps "
              f"(use {pin['use']}, layers {' '.join(sorted(layers))})")

    # Obstructions
    die = (width, height)
    die_area = width * height
    for layer in BLOCKED_LAYERS:
        obstructions = lef["obs"].get(layer, [])
        pin_shapes = [shape for pin in lef["pins"].values() for pin_layer, shape in pin["shapes"] if pin_layer == layer]
        windows = [grown(shape, PIN_WINDOW * 1000, die) for shape in pin_shapes]
        covered = union_area(obstructions)
        open_area = die_area - union_area(obstructions + windows)
        check(open_area == 0,
              f"{layer} blocked over {100 * covered / die_area:.3f}% of the block, "
              f"{open_area / 1e6:.3f} um2 open away from its {len(pin_shapes)} pins")

    buried, crowded = [], []
    for name, pin in sorted(lef["pins"].items()):
        for layer, shape in pin["shapes"]:
            obstructions = lef["obs"].get(layer, [])
            if any(overlaps(shape, obstruction) for obstruction in obstructions):
                buried.append(name)
                break
            clearance = grown(shape, lef["spacing"].get(layer, 0) - 1, die)
            if any(overlaps(clearance, obstruction) for obstruction in obstructions):
                crowded.append(name)
                break
    check(not buried, f"{len(lef['pins']) - len(buried)} of {len(lef['pins'])} pins free of obstructions on their layer"
          + (f", covered: {' '.join(buried[:5])}" if buried else ""))
    check(not crowded, f"obstructions keep the layer's spacing from every pin"
          + (f", closer at: {' '.join(crowded[:5])}" if crowded else ""))

    failed = sum(1 for passed, _ in results if not passed)
    with open(arguments.report, "w") as report:
        for passed, what in results:
            report.write(f"{'PASS' if passed else 'FAIL'}  {what}\n")
    print(f"LEF {'PASS' if failed == 0 else 'FAIL'} ({len(results) - failed} of {len(results)} checks passed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
