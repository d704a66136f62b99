#!/usr/bin/env python3
"""Wire capacitance of the routed nets with and without metal fill, from nominal SPEFs."""

import argparse
import sys


class CheckError(Exception):
    pass


def net_totals(spef_file):
    """{net: pF} from the *D_NET lines of a SPEF."""
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "F": 1e12}
    names, totals, scale = {}, {}, 1.0
    with open(spef_file) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * units[words[2].upper()]
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                totals[names.get(words[1], words[1].replace("\\", ""))] = float(words[2]) * scale
    if not totals:
        raise CheckError(f"{spef_file} holds no nets")
    return totals


def read_paths(file_name):
    paths = []
    with open(file_name) as source:
        for line in source:
            words = line.split()
            if words:
                paths.append((words[0], float(words[1]), words[2:]))
    if not paths:
        raise CheckError(f"{file_name} lists no paths")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unfilled", required=True)
    parser.add_argument("--filled", required=True)
    parser.add_argument("--layer", action="append", default=[], help="LAYER=SPEF extracted with that layer's fill alone")
    parser.add_argument("--paths", required=True, help="worst setup paths unfilled: endpoint, slack and nets, a path a line")
    parser.add_argument("--filled-paths", required=True, help="the same list from the filled timing")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        before = net_totals(args.unfilled)
        after = net_totals(args.filled)
        layers = [(name, net_totals(spef)) for name, spef in (entry.split("=", 1) for entry in args.layer)]
        paths = read_paths(args.paths)
        filled_slacks = {endpoint: slack for endpoint, slack, _ in read_paths(args.filled_paths)}
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"FILL CAPACITANCE FAIL: {error}")
        return 1
    if set(before) != set(after):
        print(f"FILL CAPACITANCE FAIL: the two extractions hold different nets ({len(before)} and {len(after)})")
        return 1
    path_nets = sorted({net for _, _, nets in paths for net in nets})
    missing = [net for net in path_nets if net not in before]
    if not path_nets or missing:
        print(f"FILL CAPACITANCE FAIL: {len(missing)} of {len(path_nets)} path nets are not in {args.unfilled}")
        return 1

    total_before = sum(before.values())
    total_after = sum(after.values())
    changed = sum(1 for net in before if after[net] != before[net])
    lines = [
        "# nominal pF, total of every net's capacitance to ground and to other nets",
        f"unfilled        {total_before:10.3f}",
        f"filled          {total_after:10.3f}  {total_after - total_before:+9.3f}  {100 * (total_after / total_before - 1):+6.2f}%"
        f"  on {changed} of {len(before)} nets",
    ]
    for name, totals in layers:
        total = sum(totals.values())
        lines.append(f"{name + ' fill alone':<15} {total:10.3f}  {total - total_before:+9.3f}  {100 * (total / total_before - 1):+6.2f}%")

    path_before = sum(before[net] for net in path_nets)
    path_after = sum(after[net] for net in path_nets)
    lines.append(f"# {len(paths)} worst setup paths, {len(path_nets)} nets")
    lines.append(f"paths unfilled  {path_before:10.4f}")
    lines.append(f"paths filled    {path_after:10.4f}  {path_after - path_before:+9.4f}  {100 * (path_after / path_before - 1):+6.2f}%")
    lines.append("# endpoint, slack unfilled and filled (ns, - where the filled list has no such path), its nets' fF unfilled and filled")
    for endpoint, slack, nets in paths:
        filled_slack = f"{filled_slacks[endpoint]:+8.4f}" if endpoint in filled_slacks else f"{'-':>8}"
        path_before = 1e3 * sum(before[net] for net in nets)
        path_after = 1e3 * sum(after[net] for net in nets)
        lines.append(f"{endpoint:<48} {slack:+8.4f} {filled_slack} {path_before:8.1f} {path_after:8.1f} {100 * (path_after / path_before - 1):+6.2f}%")
    lines.append("# largest increases on those nets")
    largest = sorted(path_nets, key=lambda net: after[net] - before[net], reverse=True)[:10]
    for net in largest:
        lines.append(f"{net:<48} {1e3 * before[net]:8.2f} fF {1e3 * after[net]:8.2f} fF {100 * (after[net] / before[net] - 1):+6.1f}%")

    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
