"""Compare the hand-off parasitics of one corner with the extraction that sign-off timed."""

import argparse
import sys

UNITS_PF = {"PF": 1.0, "FF": 1e-3}


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--handoff", required=True, help="hand-off SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same corner")
    parser.add_argument("--handoff-timing", required=True, help="timing table with the hand-off SPEF")
    parser.add_argument("--signoff-timing", required=True, help="timing table with sign-off's SPEF")
    parser.add_argument("--cap-tolerance", type=float, required=True, help="per net, relative")
    parser.add_argument("--slack-tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", required=True, help="result table to write")
    return parser.parse_args()


def net_capacitance(path):
    scale = None
    names = {}
    nets = {}
    in_map = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS_PF:
                    raise ParseError(f"{path}: C_UNIT not understood: {line.strip()}")
                scale = float(words[1]) * UNITS_PF[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET")):
                in_map = False
            if in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                elif words:
                    in_map = False
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise ParseError(f"{path}: D_NET not understood: {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                nets[name] = float(words[2]) * scale
    if not nets:
        raise ParseError(f"{path} has no D_NET")
    return nets


def worst_slacks(path, corner):
    found = {}
    ended = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["CORNER"] and words[1:] != [corner]:
                raise ParseError(f"{path} is not of corner {corner}")
            if words[:1] == ["WORST"] and len(words) == 3:
                found[words[1]] = float(words[2])
            ended = ended or words == ["END"]
    if not ended or set(found) != {"setup", "hold"}:
        raise ParseError(f"{path} is cut short")
    return found


def main():
    arguments = parse_arguments()
    try:
        handoff = net_capacitance(arguments.handoff)
        signoff = net_capacitance(arguments.signoff)
        handoff_slacks = worst_slacks(arguments.handoff_timing, arguments.corner)
        signoff_slacks = worst_slacks(arguments.signoff_timing, arguments.corner)
    except (OSError, ParseError, ValueError) as error:
        print(f"SPEF FAIL {arguments.corner}: cannot read the inputs: {error}")
        return 1

    if not set(handoff) & set(signoff):
        print(f"SPEF FAIL {arguments.corner}: the two extractions have no net in common")
        return 1
    only_handoff = sorted(set(handoff) - set(signoff))
    only_signoff = sorted(set(signoff) - set(handoff))
    common = sorted(set(handoff) & set(signoff))
    differences = []
    for name in common:
        reference = signoff[name]
        relative = (handoff[name] - reference) / reference if reference > 0 else (0.0 if handoff[name] == 0 else 1.0)
        differences.append((relative, name))
    differences.sort(key=lambda entry: abs(entry[0]), reverse=True)
    outside = [entry for entry in differences if abs(entry[0]) > arguments.cap_tolerance]
    total_handoff = sum(handoff[name] for name in common)
    total_signoff = sum(signoff[name] for name in common)

    with open(arguments.report, "w") as report:
        report.write(f"# corner {arguments.corner}: net relative_difference handoff_pf signoff_pf\n")
        for relative, name in differences[:200]:
            report.write(f"{name} {relative:+.5f} {handoff[name]:.6f} {signoff[name]:.6f}\n")

    print(f"{len(common)} nets in both, {len(only_handoff)} only in the hand-off, {len(only_signoff)} only in sign-off's")
    print(f"total capacitance {total_handoff:.3f} pF against {total_signoff:.3f} pF "
          f"({100 * (total_handoff / total_signoff - 1):+.2f}%)")
    if differences:
        print(f"largest net difference {100 * differences[0][0]:+.2f}% ({differences[0][1]}), "
              f"{len(outside)} nets off by more than {100 * arguments.cap_tolerance:.1f}%")
    slack_misses = 0
    for check in ("setup", "hold"):
        gap = handoff_slacks[check] - signoff_slacks[check]
        print(f"worst {check} slack {handoff_slacks[check]:.4f} ns with the hand-off SPEF, "
              f"{signoff_slacks[check]:.4f} ns with sign-off's ({gap * 1000:+.1f} ps)")
        slack_misses += abs(gap) > arguments.slack_tolerance

    failed = bool(only_handoff or only_signoff or outside or slack_misses)
    print(f"SPEF {'FAIL' if failed else 'PASS'} {arguments.corner}: {len(outside)} nets outside "
          f"{100 * arguments.cap_tolerance:.1f}%, {slack_misses} worst slacks off by more than "
          f"{arguments.slack_tolerance * 1000:.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
