#!/usr/bin/env python3
"""Lists the logic that an ECO brings into a routed database"""

import argparse
import hashlib
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|sdfbbp|dll|dlh|slgcp|lgcp)|^RM_IHPSG13")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
WIRE = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
SYMMETRIC = re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor)\d_\d+$")
GROUPED = re.compile(r"sg13g2_[ao]\d+[ao]i?_\d+$")
TIE_FANOUT = 8
PATTERNS = 4096
RARE = 64


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_functions(liberty_path):
    """Output functions of the library's cells, as Python on words of patterns"""
    functions = {}
    cell = pin = None
    for line in open(liberty_path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r'values["\1"]', text)
            functions[cell][pin] = eval("lambda values, mask: (" + text + ") & mask")
    return functions


def read_netlist(path, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        kind, width, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S | re.M):
        master, name, body = match.groups()
        if master not in directions:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\").strip()] = (master, pins)
    return ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports, self.cells = read_netlist(path, directions)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.search(self.cells[name][0]))

    def key(self, net):
        """Structural hash of the logic that drives a net

        A cone of the new netlist stops at every net whose hash the database
        holds. Buffers count as wires and inverter pairs cancel, because
        repair added both to the database.
        """
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop:" + net
        if net in ("1'b0", "1'b1"):
            result = "const:hi" if net == "1'b1" else "const:lo"
        elif net not in self.driver:
            result = "port:" + net
        else:
            name, pin = self.driver[net]
            master, _ = self.cells[name]
            inputs = self.inputs(name)
            if SEQUENTIAL.search(master):
                result = f"reg:{name}/{pin}"
            elif TIE.search(master):
                result = "const:" + TIE.search(master).group(1)
            elif WIRE.search(master):
                result = self.key(inputs["A"])
            elif INVERTER.search(master):
                inner = self.key(inputs["A"])
                if inner.startswith("not:"):
                    result = inner[len("not:"):]
                elif inner.startswith("const:"):
                    result = "const:lo" if inner == "const:hi" else "const:hi"
                else:
                    result = "not:" + inner
            else:
                function = re.sub(r"_\d+$", "", master) + "/" + pin
                if SYMMETRIC.search(master):
                    shape = sorted(self.key(value) for value in inputs.values())
                elif GROUPED.search(master):
                    groups = {}
                    for input_pin, value in inputs.items():
                        groups.setdefault(input_pin[0], []).append(self.key(value))
                    by_size = {}
                    for letter, members in groups.items():
                        by_size.setdefault(len(members), []).append(sorted(members))
                    shape = sorted((size, sorted(members)) for size, members in by_size.items())
                else:
                    shape = sorted((input_pin, self.key(value)) for input_pin, value in inputs.items())
                result = hashlib.sha1((function + repr(shape)).encode()).hexdigest()
        self.memo[net] = result
        return result

    def signatures(self, functions, leaf):
        """Values of every net over the same random patterns of registers and ports

        Registers, macros and clock gates are leaves, named alike in both
        netlists, so that nets of equal logic get equal words.
        """
        mask = (1 << PATTERNS) - 1
        values = {"1'b0": 0, "1'b1": mask}

        def value(net):
            if net in values:
                return values[net]
            if net not in self.driver:
                values[net] = leaf("port:" + net)
                return values[net]
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if SEQUENTIAL.search(master):
                result = leaf(f"reg:{name}")
                if pin in ("Q_N", "QN"):
                    result ^= mask
                elif pin not in ("Q", "GCLK"):
                    result = leaf(f"reg:{name}/{pin}")
            else:
                values[net] = 0
                inputs = {input_pin: value(input_net) for input_pin, input_net in self.inputs(name).items()}
                result = functions[master][pin](inputs, mask)
            values[net] = result
            return result

        for net in list(self.driver) + list(self.loads):
            value(net)
        return values


def changed_registers(report_path):
    report = json.load(open(report_path))
    names = set()
    for item in report.get("diagnosis", {}).get("failing", []):
        for side in ("golden", "candidate"):
            point = item.get(side, "")
            if point.endswith(":data"):
                names.add(point[: -len(":data")])
    if report.get("diagnosis", {}).get("undecided"):
        raise SystemExit("the comparison of the two netlists left points undecided")
    return names


def tcl_word(value):
    """A value as a Tcl word: dicts and lists nested in braces"""
    if isinstance(value, dict):
        return "{" + " ".join(tcl_word(key) + " " + tcl_word(item) for key, item in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--differences", required=True, help="equivalence report of the two synthesized netlists")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="the patch as JSON, for the run record")
    parser.add_argument("--tcl", required=True, help="the patch as a Tcl dict, for the ECO stage")
    parser.add_argument("--prefix", required=True, help="start of the new cell and net names, one for each release")
    parser.add_argument("--match", choices=("structure", "logic"), default="structure",
                        help="cut the cones at nets of the same structure, or also of the same logic")
    parser.add_argument("--liberty", help="the library's functions, for --match logic")
    args = parser.parse_args()
    if args.match == "logic" and not args.liberty:
        parser.error("--match logic needs --liberty")

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    database = Netlist(args.database, directions)

    # Nets of the database by the logic behind them; ties and clocks are never shared
    by_key = {}
    for net in database.driver:
        key = database.key(net)
        if key.startswith(("const:", "loop:")) or "clknet" in net:
            continue
        by_key.setdefault(key, []).append(net)
    for port, kind in database.ports.items():
        if kind == "input":
            by_key.setdefault("port:" + port, []).append(port)

    def load_count(net):
        return len(database.loads.get(net, []))

    # Nets of the database by their values, for --match logic. A net that is
    # rarely 0 or rarely 1 over the patterns is left to the structure, since
    # such words tell little apart.
    by_value = {}
    new_values = {}
    mask = (1 << PATTERNS) - 1
    if args.match == "logic":
        functions = read_functions(args.liberty)
        leaves = {}

        def leaf(name):
            if name not in leaves:
                leaves[name] = random.Random(name).getrandbits(PATTERNS)
            return leaves[name]

        database_values = database.signatures(functions, leaf)
        new_values = new.signatures(functions, leaf)
        for net, value in database_values.items():
            if net in database.driver or net in database.ports:
                if "clknet" not in net and not database.key(net).startswith("loop:"):
                    by_value.setdefault(value, []).append(net)

    def rare(value):
        ones = bin(value).count("1")
        return min(ones, PATTERNS - ones) < RARE

    def delayed(net):
        return net in database.driver and WIRE.search(database.cells[database.driver[net][0]][0]) is not None

    new_registers = sorted(name for name in new.cells
                           if new.is_sequential(name) and name not in database.cells)
    changed = sorted(changed_registers(args.differences))
    missing = [name for name in changed if name not in database.cells]
    if missing:
        raise SystemExit(f"changed registers missing from the database: {missing}")

    cells = {}
    nets = {}
    equivalents = {}
    tie_groups = {}

    def new_net(net):
        name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        nets[name] = net
        return name

    def resolve(net, load):
        """Database net that carries the new netlist's net, copying logic as needed"""
        key = new.key(net)
        if key.startswith("const:"):
            return tie_for(net, key, load)
        if key in by_key:
            candidates = sorted(by_key[key], key=lambda candidate: (candidate in database.ports, load_count(candidate), candidate))
            chosen = candidates[0]
            if len(candidates) > 1:
                equivalents[chosen] = candidates
            return chosen
        value = new_values.get(net)
        if value is not None and not rare(value):
            if value in by_value:
                return by_logic(value)
            if value ^ mask in by_value:
                return inverter_of(net, by_logic(value ^ mask))
        name, pin = new.driver[net]
        if WIRE.search(new.cells[name][0]):
            return resolve(new.inputs(name)["A"], load)
        if new.is_sequential(name):
            if name not in new_registers:
                raise SystemExit(f"register {name} drives {net} in the new netlist but its logic is not in the database")
            return new_net(net)
        return copy_cell(name, net)

    def by_logic(value):
        """Database net of the same logic, not behind a delay cell where there is a choice"""
        candidates = sorted(by_value[value], key=lambda candidate: (
            candidate in database.ports, delayed(candidate), load_count(candidate), candidate))
        if len(candidates) > 1:
            equivalents[candidates[0]] = candidates
        return candidates[0]

    def inverter_of(net, source):
        cell_name = args.prefix + "inv_" + re.sub(r"[^A-Za-z0-9_]", "_", source).strip("_")
        output = cell_name + "_net"
        if cell_name not in cells:
            cells[cell_name] = {"master": "sg13g2_inv_1", "pins": {"A": source, "Y": output}}
            nets[output] = net
        return output

    def copy_cell(name, net):
        cell_name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        output = new_net(net)
        if cell_name in cells:
            return output
        master, pins = new.cells[name]
        cells[cell_name] = {"master": master, "pins": {}}
        connections = {}
        for pin, value in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                connections[pin] = new_net(value)
            else:
                connections[pin] = resolve(value, cell_name)
        cells[cell_name]["pins"] = connections
        return output

    def tie_for(net, key, load):
        """One tie cell for each few loads, as the tie repair of the flow leaves them"""
        level = key.split(":")[1]
        group = tie_groups.setdefault(level, [])
        if not group or group[-1][1] >= TIE_FANOUT:
            tie_name = f"{args.prefix}tie{level}_{len(group)}"
            tie_net = f"{args.prefix}tie{level}_{len(group)}_net"
            master = f"sg13g2_tie{level}"
            pin = "L_HI" if level == "hi" else "L_LO"
            cells[tie_name] = {"master": master, "pins": {pin: tie_net}}
            nets[tie_net] = net
            group.append([tie_net, 0])
        group[-1][1] += 1
        return group[-1][0]

    # New registers keep their names and get their clock from the ECO stage
    clock_pins = {}
    for name in new_registers:
        master, pins = new.cells[name]
        connections = {}
        for pin, value in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                connections[pin] = new_net(value)
            elif pin in ("CLK",):
                source = value
                while source in new.driver and WIRE.search(new.cells[new.driver[source][0]][0]):
                    source = new.inputs(new.driver[source][0])["A"]
                driver = new.driver.get(source)
                clock_pins[name] = {"pin": pin, "source": driver[0] if driver else source,
                                    "source_pin": driver[1] if driver else ""}
            else:
                connections[pin] = resolve(value, name)
        cells[name] = {"master": master, "pins": connections, "register": True}

    # Changed registers take their new inputs; the old nets are swept later
    reconnect = []
    for name in changed:
        for pin, value in new.inputs(name).items():
            if pin == "CLK":
                continue
            old_net = database.cells[name][1].get(pin, "")
            if database.key(old_net) == new.key(value):
                continue
            if args.match == "logic" and database_values.get(old_net) == new_values.get(value):
                continue
            reconnect.append({"inst": name, "pin": pin, "net": resolve(value, name),
                              "old_net": database.cells[name][1].get(pin, "")})

    # Nets that only new cells drive, named as the new netlist names them
    for cell in cells.values():
        for pin, net in cell["pins"].items():
            if net not in database.driver and net not in database.ports and net not in nets:
                raise SystemExit(f"net {net} of the patch has no driver")

    # A name that the database holds already would join the patch to an old cell or net
    database_nets = set(database.driver) | set(database.loads) | set(database.ports)
    taken = sorted(name for name in cells if name in database.cells)
    taken += sorted(name for name in nets if name in database_nets)
    if taken:
        raise SystemExit(f"names of the patch that the database holds already: {taken[:5]}")

    result = {
        "cells": cells,
        "nets": sorted(nets),
        "reconnect": reconnect,
        "clocks": clock_pins,
        "equivalents": equivalents,
        "new_registers": new_registers,
        "changed_registers": changed,
    }
    json.dump(result, open(args.out, "w"), indent=1, sort_keys=True)
    with open(args.tcl, "w") as file:
        file.write("# Written by flow/eco_cones.py from " + args.new + "\n")
        file.write("set patch " + tcl_word(result) + "\n")
    registers = sum(1 for cell in cells.values() if cell.get("register"))
    ties = sum(1 for cell in cells.values() if TIE.search(cell["master"]))
    print(f"ECO CONES new registers {len(new_registers)}, changed registers {len(changed)}, "
          f"cells {len(cells)} ({registers} registers, {ties} ties, {len(cells) - registers - ties} gates), "
          f"nets {len(nets)}, reconnected pins {len(reconnect)}")


if __name__ == "__main__":
    main()
