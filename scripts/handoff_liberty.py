"""Compare the port slacks of the Liberty view with flat timing of the routed block at one corner."""

import argparse
import re
import sys

CLOCKS = ["core_clk", "reg_clk"]


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, help="table of the flat session")
    parser.add_argument("--model", required=True, help="table of the session with the view")
    parser.add_argument("--liberty", required=True, help="the view")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", required=True, help="result table to write")
    return parser.parse_args()


def slack(text):
    return None if text == "none" else float(text)


def read_table(path, corner):
    table = {"ports": {}, "worst": {}, "latency": {}}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                if words[0] == "CORNER" and len(words) == 2:
                    if words[1] != corner:
                        raise ParseError(f"{path} is of corner {words[1]}")
                    table["corner"] = words[1]
                elif words[0] == "WORST" and len(words) == 3:
                    table["worst"][words[1]] = slack(words[2])
                elif words[0] == "PORT" and len(words) == 5:
                    table["ports"][words[1]] = (words[2], slack(words[3]), slack(words[4]))
                elif words[0] == "LATENCY" and len(words) == 6:
                    table["latency"][words[1]] = tuple(float(value) for value in words[3:6])
                elif words == ["END"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ParseError(f"{path}:{number}: not understood: {line.strip()}")
    if not ended or "corner" not in table or not table["ports"]:
        raise ParseError(f"{path} is cut short")
    return table


def clock_tree_paths(path):
    with open(path) as source:
        text = source.read()
    found = {}
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            raise ParseError(f"{path} has no pin {clock}")
        end = text.find("pin(", start + 1)
        group = text[start:end if end > 0 else len(text)]
        for kind in ("min", "max"):
            match = re.search(rf"timing_type : {kind}_clock_tree_path\s*;\s*cell_rise\([^)]*\) {{\s*values\(\"([-\d.e]+)",
                              group)
            if match:
                found[(clock, kind)] = float(match.group(1))
    return found


def main():
    arguments = parse_arguments()
    try:
        flat = read_table(arguments.flat, arguments.corner)
        model = read_table(arguments.model, arguments.corner)
        tree = clock_tree_paths(arguments.liberty)
    except (OSError, ParseError) as error:
        print(f"LIBERTY FAIL {arguments.corner}: cannot read the inputs: {error}")
        return 1

    tolerance = arguments.tolerance
    rows = []
    outside = []
    missing = []
    largest = {"setup": 0.0, "hold": 0.0}
    for port, (direction, *flat_slacks) in sorted(flat["ports"].items()):
        if port not in model["ports"] or model["ports"][port][0] != direction:
            missing.append(port)
            continue
        model_slacks = model["ports"][port][1:]
        for check, flat_slack, model_slack in zip(("setup", "hold"), flat_slacks, model_slacks):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                missing.append(f"{port} {check}")
                continue
            difference = model_slack - flat_slack
            largest[check] = max(largest[check], abs(difference))
            rows.append((port, direction, check, flat_slack, model_slack, difference))
            if abs(difference) > tolerance:
                outside.append((port, check, flat_slack, model_slack, difference))
    missing.extend(sorted(set(model["ports"]) - set(flat["ports"])))

    # The budgets count from the mean arrival at the registers, so the view
    # must carry the clock's insertion, within the spread of the registers.
    tree_misses = []
    for clock in CLOCKS:
        if clock not in flat["latency"]:
            tree_misses.append(f"{clock}: no arrival in the flat table")
            continue
        early, mean, late = flat["latency"][clock]
        low, high = tree.get((clock, "min")), tree.get((clock, "max"))
        line = (f"{clock}: view {low} to {high} ns, flat registers {early:.4f} to {late:.4f} ns, "
                f"mean {mean:.4f} ns")
        print(f"clock insertion {line}")
        if low is None or high is None or low <= 0 or low < early - tolerance or high > late + tolerance:
            tree_misses.append(line)

    with open(arguments.report, "w") as report:
        report.write(f"# corner {arguments.corner}, tolerance {tolerance:.4f} ns\n")
        report.write("# port direction check flat_slack view_slack difference\n")
        for port, direction, check, flat_slack, model_slack, difference in rows:
            report.write(f"{port} {direction} {check} {flat_slack:.4f} {model_slack:.4f} {difference:+.4f}\n")
        for clock in CLOCKS:
            report.write(f"# clock tree path {clock}: {tree.get((clock, 'min'))} {tree.get((clock, 'max'))}\n")

    print(f"{len(rows)} arcs compared, largest difference setup {largest['setup'] * 1000:.1f} ps, "
          f"hold {largest['hold'] * 1000:.1f} ps")
    print(f"worst setup flat {flat['worst'].get('setup')} view {model['worst'].get('setup')}, "
          f"worst hold flat {flat['worst'].get('hold')} view {model['worst'].get('hold')}")
    for port, check, flat_slack, model_slack, difference in outside[:20]:
        print(f"outside: {port} {check} flat {flat_slack:.4f} view {model_slack:.4f} ({difference * 1000:+.1f} ps)")
    for entry in missing[:20]:
        print(f"only on one side: {entry}")
    for entry in tree_misses:
        print(f"clock insertion missing or off: {entry}")

    if not rows or None in (flat["worst"].get("setup"), model["worst"].get("setup")):
        print(f"LIBERTY FAIL {arguments.corner}: no arc was timed")
        return 1
    failed = bool(outside or missing or tree_misses)
    print(f"LIBERTY {'FAIL' if failed else 'PASS'} {arguments.corner}: {len(outside)} arcs outside "
          f"{tolerance * 1000:.0f} ps, {len(missing)} on one side only, {len(tree_misses)} clocks off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
