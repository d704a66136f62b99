#!/usr/bin/env python3
"""Spare cells for a metal-only ECO, chosen by kind and distance."""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    in_pins = False
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                # Pins come before the first '+', and wires after it
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    nets[net] = []
                    in_pins = True
                if net is not None and in_pins:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped.split("+")[0]):
                        nets[net].append((unescape(inst), pin))
                    in_pins = "+" not in stripped
                if stripped.endswith(";"):
                    net = None
    return cells, nets


def read_outputs(lefs):
    outputs = {}
    for path in lefs:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


def read_plan(path):
    gates, drivers, loads = [], [], []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 4:
                pins = dict(word.split("=", 1) for word in words[3:])
                gates.append({"name": words[1], "kind": words[2], "pins": pins})
            elif words[0] == "driver" and len(words) == 4:
                drivers.append({"net": words[1], "pin": words[2], "new": words[3]})
            elif words[0] == "loads" and len(words) >= 4:
                loads.append({"net": words[1], "new": words[2], "pins": words[3:]})
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return gates, drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--spares", required=True, help="name prefix of the spare cells")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    outputs = read_outputs(args.lef)
    gates, drivers, loads = read_plan(args.plan)
    units = 1000.0

    # Free spares: the outputs of a spare of release 1.3 join no net
    connected = {(inst, pin) for pins in nets.values() for inst, pin in pins}
    free = {}
    for name, (master, x, y) in cells.items():
        if not name.startswith(args.spares) or "_tie_" in name:
            continue
        if any((name, pin) in connected for pin in outputs.get(master, ())):
            continue
        kind = master[len("sg13g2_"):]
        free.setdefault(kind, []).append(name)

    # Every net and pin that the plan names must be in the database
    new_nets = {gate["pins"][pin] for gate in gates for pin in gate["pins"]
                if pin in outputs.get("sg13g2_" + gate["kind"], ())}
    new_nets |= {move["new"] for move in drivers + loads}
    for gate in gates:
        for net in gate["pins"].values():
            if net not in nets and net not in new_nets:
                sys.exit(f"net {net} of gate {gate['name']} is neither in the database nor made by the plan")
    for move in drivers + loads:
        if move["net"] not in nets:
            sys.exit(f"net {move['net']} is not in the database")
        for pin in [move["pin"]] if "pin" in move else move["pins"]:
            inst, name = pin.split("/")
            if (inst, name) not in nets[move["net"]]:
                sys.exit(f"{pin} is not on net {move['net']}")

    # Each gate goes to the nearest free spare of its kind from the middle of
    # the cells that it connects to, in the plan's order
    def points(net, skip):
        found = []
        for inst, pin in nets.get(net, []):
            if inst in cells and not inst.startswith(args.spares) and inst not in skip:
                found.append(cells[inst][1:])
        for gate in gates:
            if "spare" in gate and net in gate["pins"].values():
                found.append(cells[gate["spare"]][1:])
        return found

    # A wide net is tapped where it comes nearest, so each net counts with
    # its pin nearest to the middle of all the gate's pins
    def mean(found):
        return (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

    for gate in gates:
        moved_away = {pin.split("/")[0] for move in drivers for pin in [move["pin"]] if move["net"] in gate["pins"].values()}
        by_net = [points(net, moved_away) for net in gate["pins"].values()]
        for move in drivers:
            if move["new"] in gate["pins"].values():
                by_net.append([cells[move["pin"].split("/")[0]][1:]])
        for move in loads:
            if move["new"] in gate["pins"].values():
                by_net.append([cells[pin.split("/")[0]][1:] for pin in move["pins"]])
        found = [point for group in by_net for point in group]
        if not found:
            sys.exit(f"gate {gate['name']} connects to nothing placed")
        first = mean(found)
        middle = mean([min(group, key=lambda point: abs(point[0] - first[0]) + abs(point[1] - first[1]))
                       for group in by_net if group])
        choices = free.get(gate["kind"], [])
        if not choices:
            sys.exit(f"no free spare of kind {gate['kind']} for gate {gate['name']}")
        spare = min(choices, key=lambda name: (abs(cells[name][1] - middle[0]) + abs(cells[name][2] - middle[1]), name))
        choices.remove(spare)
        gate["spare"] = spare
        gate["distance"] = (abs(cells[spare][1] - middle[0]) + abs(cells[spare][2] - middle[1])) / units

    # Net lengths after the change, as half the perimeter of the pins' box
    final = {net: [pin for pin in pins] for net, pins in nets.items()}
    for move in drivers:
        final[move["net"]].remove(tuple(move["pin"].split("/")))
        final.setdefault(move["new"], []).append(tuple(move["pin"].split("/")))
    for move in loads:
        for pin in move["pins"]:
            final[move["net"]].remove(tuple(pin.split("/")))
            final.setdefault(move["new"], []).append(tuple(pin.split("/")))
    for gate in gates:
        for pin, net in gate["pins"].items():
            final.setdefault(net, []).append((gate["spare"], pin))
    changed = sorted({net for gate in gates for net in gate["pins"].values()}
                     | {move["net"] for move in drivers + loads} | {move["new"] for move in drivers + loads})

    def length(net):
        xs = [cells[inst][1] for inst, _ in final[net] if inst in cells]
        ys = [cells[inst][2] for inst, _ in final[net] if inst in cells]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / units if xs else 0.0

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/spare_select.py from {args.plan}. Do not edit.\n")
        out.write("set spare_gates {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["pins"].items())
            out.write(f"    {{{gate['name']} {gate['spare']} {{{pins}}}}}\n")
        out.write("}\nset spare_drivers {\n")
        for move in drivers:
            out.write(f"    {{{{{move['net']}}} {move['pin']} {{{move['new']}}}}}\n")
        out.write("}\nset spare_loads {\n")
        for move in loads:
            out.write(f"    {{{{{move['net']}}} {{{move['new']}}} {{{' '.join(move['pins'])}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"# Generated by flow/spare_select.py from {args.plan}\n")
        out.write("# gate spare group distance_um\n")
        for gate in gates:
            group = gate["spare"][len(args.spares):].rsplit("_" + gate["kind"], 1)[0]
            out.write(f"gate {gate['name']} {gate['spare']} {group} {gate['distance']:.1f}\n")
        out.write("# net pins half_perimeter_um\n")
        for net in changed:
            out.write(f"net {net} {len(final[net])} {length(net):.1f}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
