#!/usr/bin/env python3
"""Setup and hold before and after metal fill, per mode and corner, against sign-off's figures."""

import argparse
import json
import os
import re
import sys

# Sign-off's corner names in its figures
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class CheckError(Exception):
    pass


def read_result(path, mode, corner):
    """(setup, setup TNS, hold, hold TNS) in ns from one timing session's line."""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing, so the {mode} {corner} session did not finish")
    with open(path) as result:
        text = result.read().strip()
    number = r"(-?\d+(?:\.\d+)?)"
    match = re.fullmatch(rf"{mode} {corner} setup {number} {number} hold {number} {number}", text)
    if not match:
        raise CheckError(f"{path} cannot be read: {text!r}")
    return tuple(float(value) for value in match.groups())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder with unfilled/ and filled/ results")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the unfilled layout")
    parser.add_argument("--tolerance", type=float, required=True, help="ns allowed between unfilled and sign-off")
    parser.add_argument("--fill", required=True, help="the fill list, named in the table")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    results = {}
    failures = []
    try:
        for extraction in ("unfilled", "filled"):
            for mode in args.modes:
                for corner in args.corners:
                    path = os.path.join(args.results, extraction, f"{mode}_{corner}.txt")
                    results[extraction, mode, corner] = read_result(path, mode, corner)
        with open(args.signoff) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"FILL TIMING FAIL: {error}")
        return 1

    lines = [
        f"# fill list {args.fill}",
        "# ns; cost is filled minus unfilled",
        f"{'mode':<8} {'corner':<6} {'setup':>9} {'filled':>9} {'cost':>8} {'TNS':>9} {'filled':>9}"
        f" {'hold':>9} {'filled':>9} {'cost':>8} {'TNS':>9} {'filled':>9}",
    ]
    for mode in args.modes:
        for corner in args.corners:
            before = results["unfilled", mode, corner]
            after = results["filled", mode, corner]
            lines.append(
                f"{mode:<8} {corner:<6} {before[0]:+9.4f} {after[0]:+9.4f} {after[0] - before[0]:+8.4f}"
                f" {before[1]:+9.4f} {after[1]:+9.4f} {before[2]:+9.4f} {after[2]:+9.4f}"
                f" {after[2] - before[2]:+8.4f} {before[3]:+9.4f} {after[3]:+9.4f}"
            )
            for extraction, values in (("unfilled", before), ("filled", after)):
                for check, slack, tns in (("setup", values[0], values[1]), ("hold", values[2], values[3])):
                    if slack < 0 or tns < 0:
                        failures.append(f"{check} {slack:+.4f} ns (TNS {tns:+.4f}) in {mode} at {corner}, {extraction}")

    # The unfilled timing must reproduce sign-off's before the filled one
    # stands in for it.
    lines.append("# unfilled against sign-off, where sign-off timed the mode")
    for mode in args.modes:
        for corner in args.corners:
            before = results["unfilled", mode, corner]
            for check, ours in (("setup", before[0]), ("hold", before[2])):
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if key not in figures:
                    lines.append(f"{mode:<8} {corner:<6} {check:<5} {ours:+9.4f}  sign-off has no {key}")
                    continue
                theirs = figures[key]
                difference = ours - theirs
                lines.append(f"{mode:<8} {corner:<6} {check:<5} {ours:+9.4f} sign-off {theirs:+9.4f} {difference * 1e3:+7.2f} ps")
                if abs(difference) > args.tolerance:
                    failures.append(f"unfilled {check} in {mode} at {corner} is {difference * 1e3:+.1f} ps off sign-off")
    if not any(f"_slack_{mode}_" in key for mode in args.modes for key in figures):
        failures.append(f"{args.signoff} holds no slack of these modes")

    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FILL TIMING FAIL: {'; '.join(failures)}, see {args.table}")
        return 1
    print(f"FILL TIMING PASS: setup and hold met in {len(args.modes)} modes at {len(args.corners)} corners with and without fill, see {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
