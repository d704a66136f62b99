#!/usr/bin/env python3
"""Per-layer wire R and C fitted to an OpenRCX extraction of the routed nets, against the flow's table."""

import argparse
import re
import sys

import numpy

LIMIT_PCT = 10.0
# A layer is judged only where it carries this share of the routed wire,
# because a fit over a few short pieces says nothing about the layer.
MIN_SHARE_PCT = 2.0


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def lef_layers(lef_files):
    """Routing layers in order, cut layers, and the cut layer of each via."""
    routing, cuts, via_cut = [], set(), {}
    for lef_file in lef_files:
        layer = via = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                elif key == "TYPE" and layer is not None:
                    if words[1].upper().startswith("ROUTING"):
                        routing.append(layer)
                    elif words[1].upper().startswith("CUT"):
                        cuts.add(layer)
                elif key == "VIA" and len(words) >= 2:
                    via, layer = words[1], None
                elif key == "LAYER" and via is not None and words[1] in cuts:
                    via_cut[via] = words[1]
                elif key == "END" and len(words) == 2 and words[1] in (layer, via):
                    layer = via = None
    return routing, cuts, via_cut


def def_routes(def_file, routing, cuts, via_cut):
    """{net: ({layer: um}, {cut: count})} from the NETS section of a DEF."""
    with open(def_file) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{def_file} has no UNITS")
    dbu = float(units.group(1))

    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", vias.group(1), re.S):
            for cut in cuts:
                if re.search(r"\b" + re.escape(cut) + r"\b", body):
                    via_cut[name] = cut

    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        raise CheckError(f"{def_file} has no NETS section")
    routes = {}
    for statement in nets.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        lengths, via_counts = {}, {}
        layer, last, index = None, None, 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, last = words[index + 1], None
                index += 2
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                point = words[index + 1:close]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                index = close + 1
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word in via_cut:
                cut = via_cut[word]
                via_counts[cut] = via_counts.get(cut, 0) + 1
            elif word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
        if lengths:
            routes[name] = (lengths, via_counts)
    return routes


def spef_totals(spef_file):
    """{net: (farads, ohms)} from a SPEF: total capacitance and the sum of its resistors."""
    names, totals = {}, {}
    c_scale = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit, res_unit = 1e-12, 1.0
    net, farads, ohms, section = None, 0.0, 0.0, None
    with open(spef_file) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_unit = float(words[1]) * c_scale[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_unit = float(words[1]) * r_scale[words[2].upper()]
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and net is None:
                names[words[0]] = plain(words[1])
            elif words[0] == "*D_NET":
                net = names.get(words[1], plain(words[1]))
                farads, ohms, section = float(words[2]) * cap_unit, 0.0, None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                totals[net] = (farads, ohms)
                net = None
            elif section == "*RES" and len(words) == 4:
                ohms += float(words[3]) * res_unit
    if not totals:
        raise CheckError(f"{spef_file} holds no nets")
    return totals


def flow_table(tech_file):
    """{layer: (ohm/um, fF/um)} and {cut: ohm} from the technology set-up."""
    with open(tech_file) as source:
        text = source.read()
    wires, cuts = {}, {}
    for layer, values in re.findall(r"^\s*rc,(\S+)\s+\{?([^}\n]*)\}?\s*$", text, re.M):
        numbers = [float(value) for value in values.split()]
        if len(numbers) == 2:
            wires[layer] = (numbers[0] * 1e3, numbers[1] * 1e3)
        elif len(numbers) == 1:
            cuts[layer] = numbers[0] * 1e3
    if not wires:
        raise CheckError(f"{tech_file} has no rc,LAYER entries")
    return wires, cuts


def fill_table(fill_file):
    """Fill's part of each layer's capacitance, percent."""
    parts = {}
    with open(fill_file) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise CheckError(f"{fill_file}:{number}: want LAYER PERCENT, read {line.strip()!r}")
            parts[words[0]] = float(words[1])
    if not parts:
        raise CheckError(f"{fill_file} has no layer")
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--fill-part", help="fill's part of each layer's C, percent (LAYER PCT a line), "
                        "added to the table's C for a filled extraction")
    parser.add_argument("--unfilled-spef", help="extraction of the same layout without fill: fill's part is "
                        "measured again as the filled fit over this fit, and must match --fill-part")
    parser.add_argument("--part-tolerance", type=float, default=2.0,
                        help="points by which the measured fill part may differ from --fill-part")
    args = parser.parse_args()

    try:
        routing, cuts, via_cut = lef_layers(args.lef)
        routes = def_routes(args.def_file, routing, cuts, via_cut)
        totals = spef_totals(args.spef)
        unfilled_totals = spef_totals(args.unfilled_spef) if args.unfilled_spef else None
        wires, cut_ohms = flow_table(args.tech)
        fill_part = fill_table(args.fill_part) if args.fill_part else None
    except (OSError, CheckError, ValueError, KeyError) as error:
        print(f"LAYER RC FAIL: {error}")
        return 1

    nets = [net for net in routes if net in totals and (unfilled_totals is None or net in unfilled_totals)]
    if len(nets) < 100:
        print(f"LAYER RC FAIL: only {len(nets)} routed nets are in both {args.def_file} and {args.spef}")
        return 1
    layers = [layer for layer in routing if any(layer in routes[net][0] for net in nets)]
    used_cuts = sorted({cut for net in nets for cut in routes[net][1]})

    # C of a net against its wire on each layer. R also takes the vias,
    # whose resistance is not known once cuts are doubled.
    lengths = numpy.array([[routes[net][0].get(layer, 0.0) for layer in layers] for net in nets])
    counts = numpy.array([[routes[net][1].get(cut, 0) for cut in used_cuts] for net in nets], dtype=float)
    farads = numpy.array([totals[net][0] for net in nets])
    ohms = numpy.array([totals[net][1] for net in nets])
    c_fit = numpy.linalg.lstsq(lengths, farads * 1e15, rcond=None)[0]
    c_unfilled = None
    if unfilled_totals is not None:
        unfilled_farads = numpy.array([unfilled_totals[net][0] for net in nets])
        c_unfilled = numpy.linalg.lstsq(lengths, unfilled_farads * 1e15, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(numpy.hstack([lengths, counts]), ohms, rcond=None)[0]

    total_length = lengths.sum()
    failures = []
    rows = []
    part_rows = []
    part_failures = []
    for index, layer in enumerate(layers):
        share = 100.0 * lengths[:, index].sum() / total_length
        if layer not in wires:
            failures.append(f"{layer} is routed but has no entry in {args.tech}")
            continue
        table_r, table_c = wires[layer]
        if fill_part is not None:
            if layer not in fill_part:
                failures.append(f"{layer} is routed but has no fill part in {args.fill_part}")
                continue
            table_c *= 1.0 + fill_part[layer] / 100.0
            if c_unfilled is not None and share >= MIN_SHARE_PCT:
                measured = 100.0 * (c_fit[index] / c_unfilled[index] - 1.0)
                part_rows.append(f"{layer:<10} fill part {fill_part[layer]:+6.1f}% given, {measured:+6.1f}% measured")
                if abs(measured - fill_part[layer]) > args.part_tolerance:
                    part_failures.append(f"{layer} fill part {measured:+.1f}% measured against "
                                         f"{fill_part[layer]:+.1f}% given (tolerance {args.part_tolerance} points)")
        r_error = 100.0 * (table_r - r_fit[index]) / r_fit[index]
        c_error = 100.0 * (table_c - c_fit[index]) / c_fit[index]
        judged = share >= MIN_SHARE_PCT
        verdict = "not judged"
        if judged:
            verdict = "pass" if abs(r_error) <= LIMIT_PCT and abs(c_error) <= LIMIT_PCT else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{layer} R {r_error:+.1f}% C {c_error:+.1f}%")
        rows.append(
            f"{layer:<10} {lengths[:, index].sum():12.0f} {share:6.1f} {table_r:8.4f} {r_fit[index]:8.4f} {r_error:+7.1f} "
            f"{table_c:8.4f} {c_fit[index]:8.4f} {c_error:+7.1f}  {verdict}"
        )
    for index, cut in enumerate(used_cuts):
        fitted = r_fit[len(layers) + index]
        table = cut_ohms.get(cut, float("nan"))
        rows.append(f"{cut:<10} {counts[:, index].sum():12.0f} {'':6} {table:8.2f} {fitted:8.2f}  (ohm per via, reported only)")

    rows += part_rows
    failures += part_failures
    if args.unfilled_spef and fill_part is not None and not part_rows:
        failures.append("no layer's fill part could be measured")
    with open(args.table, "w") as table:
        if fill_part is not None:
            table.write(f"# table C with fill's part from {args.fill_part}\n")
        table.write(f"# {len(nets)} nets; layer wire_um share_pct table_ohm_um fit_ohm_um r_diff_pct table_ff_um fit_ff_um c_diff_pct verdict\n")
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))

    judged = sum(1 for row in rows if row.endswith("pass") or row.endswith("FAIL"))
    if judged == 0:
        failures.append(f"no layer carries {MIN_SHARE_PCT}% of the wire")
    if failures:
        print(f"LAYER RC FAIL: {', '.join(failures)} (limit {LIMIT_PCT}%), see {args.table}")
        return 1
    print(f"LAYER RC PASS: {judged} layers within {LIMIT_PCT}% of OpenRCX on {len(nets)} routed nets, see {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
