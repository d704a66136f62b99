"""Match the hand-off netlists and GDS with the files that sign-off checked."""

import argparse
import hashlib
import json
import os
import re
import struct
import sys

# GDS records whose data hold the time of writing
TIMESTAMP_RECORDS = {0x0102, 0x0502}
SUPPLIES = {"VDD", "VSS"}


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--top", default="cheddar_mac")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--signoff-root", required=True, help="checkout that sign-off ran in")
    parser.add_argument("--report", required=True, help="result table to write")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_without_timestamps(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        data = source.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ParseError(f"{path}: cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ParseError(f"{path}: bad record at byte {offset}")
        record = data[offset:offset + length]
        if kind in TIMESTAMP_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ParseError(f"{path} has no ENDLIB")
    return digest.hexdigest()


def netlist(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"{path} has no module {top}")
    ports = {name.strip() for name in match.group(1).split(",")}
    declarations = set()
    assignments = set()
    instances = {}
    instance_pattern = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "assign"):
            (assignments if keyword == "assign" else declarations).add(" ".join(statement.split()))
            continue
        instance = instance_pattern.match(statement)
        if not instance:
            raise ParseError(f"{path}: not understood: {statement[:80]!r}")
        master, name, body = instance.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            connections[pin] = "".join(net.split())
        if name in instances:
            raise ParseError(f"{path}: instance {name} twice")
        instances[name] = (master, connections)
    return ports, declarations, assignments, instances


def compare_netlists(handoff_path, signoff_path, top):
    """The differences, and the physical cells that only the hand-off holds."""
    handoff = netlist(handoff_path, top)
    signoff = netlist(signoff_path, top)
    problems = []
    if handoff[0] != signoff[0]:
        problems.append("ports differ")
    if handoff[1] != signoff[1]:
        problems.append(f"{len(handoff[1] ^ signoff[1])} declarations differ")
    if handoff[2] != signoff[2]:
        problems.append(f"{len(handoff[2] ^ signoff[2])} assignments differ")
    physical = {}
    for name, (master, connections) in handoff[3].items():
        if name in signoff[3]:
            if signoff[3][name] != (master, connections):
                problems.append(f"instance {name} differs")
        elif set(connections) <= SUPPLIES:
            physical[master] = physical.get(master, 0) + 1
        else:
            problems.append(f"instance {name} only in the hand-off")
    for name in signoff[3]:
        if name not in handoff[3]:
            problems.append(f"instance {name} only in sign-off's")
    return problems, physical, len(signoff[3])


def main():
    arguments = parse_arguments()
    handoff = {kind: os.path.join(arguments.handoff, f"{arguments.top}{suffix}")
               for kind, suffix in (("netlist", ".v"), ("supply netlist", "_pg.v"), ("GDS", ".gds"))}
    signoff_netlists = {"netlist": os.path.join(arguments.signoff, "layout", "final.v"),
                        "supply netlist": os.path.join(arguments.signoff, "layout", "final.pg.v")}
    lines = []
    failed = 0

    def result(passed, text):
        nonlocal failed
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")
        print(lines[-1])

    try:
        sums = {kind: sha256(path) for kind, path in handoff.items()}
        with open(os.path.join(arguments.signoff, "report.json")) as source:
            inputs = json.load(source)["inputs"]
        gds_inputs = [(path, digest) for path, digest in inputs.items() if path.endswith(".gds")]
        if len(gds_inputs) != 1:
            raise ParseError("sign-off's report names no single GDS input")
        gds_input, gds_recorded = gds_inputs[0]
        gds_input_path = os.path.join(arguments.signoff_root, gds_input)
    except (OSError, ValueError, KeyError, ParseError) as error:
        print(f"IDENTITY FAIL cannot read the inputs: {error}")
        return 1

    for kind, path in handoff.items():
        print(f"sha256 {sums[kind]}  {path}")

    # GDS
    try:
        if sums["GDS"] == gds_recorded:
            result(True, f"GDS equals sign-off's input {gds_input} byte for byte")
        else:
            present = sha256(gds_input_path)
            if present != gds_recorded:
                result(False, f"GDS {sums['GDS'][:12]} differs from sign-off's input {gds_recorded[:12]}, "
                              f"and {gds_input_path} has changed since that run")
            else:
                same = gds_without_timestamps(handoff["GDS"]) == gds_without_timestamps(gds_input_path)
                result(same, f"GDS {sums['GDS'][:12]} against sign-off's input {gds_recorded[:12]}: "
                             + ("equal but for the timestamps of the library and its cells" if same
                                else "the layouts differ"))
    except (OSError, ParseError) as error:
        result(False, f"GDS cannot be compared: {error}")

    # Netlists
    for kind, reference in signoff_netlists.items():
        try:
            reference_sum = sha256(reference)
            if reference_sum == sums[kind]:
                result(True, f"{kind} equals sign-off's {reference} byte for byte")
                continue
            problems, physical, count = compare_netlists(handoff[kind], reference, arguments.top)
            extra = ", ".join(f"{number} {master}" for master, number in sorted(physical.items()))
            result(not problems,
                   f"{kind} {sums[kind][:12]} against sign-off's {reference_sum[:12]}: "
                   + (f"the same {count} instances and connections, in another order"
                      + (f", and {sum(physical.values())} cells without signal pins ({extra})" if physical else "")
                      if not problems else "; ".join(problems[:5])))
        except (OSError, ParseError) as error:
            result(False, f"{kind} cannot be compared with {reference}: {error}")

    with open(arguments.report, "w") as report:
        for kind, path in handoff.items():
            report.write(f"sha256 {sums[kind]}  {path}\n")
        report.write(f"sha256 {gds_recorded}  {gds_input} (sign-off's GDS input)\n")
        for line in lines:
            report.write(line + "\n")
    print(f"IDENTITY {'FAIL' if failed else 'PASS'} ({len(lines) - failed} of {len(lines)} matched)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
