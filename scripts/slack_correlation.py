#!/usr/bin/env python3
"""Setup slack of the worst sign-off endpoints at each checkpoint against sign-off."""

import argparse
import filecmp
import os
import sys

LIMIT_NS = 0.26
COUNT = 500


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def signoff_slacks(facts_file):
    """{endpoint: ns}, the worst setup slack of each endpoint in the sign-off session."""
    slacks = {}
    with open(facts_file) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 6:
                raise CheckError(f"cannot read {facts_file}: {line.strip()}")
            endpoint, slack = plain(fields[5]), float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise CheckError(f"{facts_file} holds no setup slack")
    return slacks


def checkpoint_slacks(endpoint_file):
    slacks = {}
    with open(endpoint_file) as endpoints:
        for number, line in enumerate(endpoints, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise CheckError(f"{endpoint_file}:{number}: expected '<endpoint> <slack ns>', read '{line.strip()}'")
            slacks[plain(words[0])] = min(float(words[1]), slacks.get(plain(words[0]), float(words[1])))
    if not slacks:
        raise CheckError(f"{endpoint_file} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of func mode at the slow corner")
    parser.add_argument("--reference", help="endpoint list of another timing of the same layout, such as the "
                        "timing with fill, which then stands in for sign-off's")
    parser.add_argument("--reports", required=True, help="folder of the checkpoints' endpoint lists")
    parser.add_argument("--checkpoint", action="append", default=[], help="a checkpoint from the clock tree on")
    parser.add_argument("--signoff-def", required=True, help="the DEF that sign-off wrote of the layout it judged")
    parser.add_argument("--def", dest="def_file", required=True, help="the flow's final DEF")
    parser.add_argument("--table", required=True)
    parser.add_argument("--details", required=True, help="folder for the per-endpoint lists")
    parser.add_argument("--limit", type=float, default=LIMIT_NS,
                        help=f"largest gap in ns (default {LIMIT_NS}, the requirements' figure from the clock tree "
                        "on); the placement checkpoint is held to its stage margin instead")
    args = parser.parse_args()
    limit = args.limit

    try:
        # The checkpoints and sign-off must come from one run of the flow.
        # Sign-off writes the DEF back unchanged, so the two files match.
        if not filecmp.cmp(args.signoff_def, args.def_file, shallow=False):
            raise CheckError(f"sign-off judged another layout than {args.def_file}; run it again")
        if args.reference:
            facts = args.reference
            signoff = checkpoint_slacks(facts)
        else:
            facts = os.path.join(args.signoff, "sta.tsv")
            signoff = signoff_slacks(facts)

        if not args.checkpoint:
            raise CheckError("no checkpoint from the clock tree on")
        lists = {}
        for checkpoint in args.checkpoint:
            endpoint_file = os.path.join(args.reports, checkpoint + ".endpoints.txt")
            if not os.path.exists(endpoint_file):
                raise CheckError(f"checkpoint {checkpoint} has no {endpoint_file}")
            lists[checkpoint] = checkpoint_slacks(endpoint_file)
    except (OSError, ValueError, CheckError) as error:
        print(f"SLACK CORRELATION FAIL: {error}")
        return 1

    worst = sorted(signoff.items(), key=lambda item: item[1])[:COUNT]
    os.makedirs(args.details, exist_ok=True)
    rows, failures = [], []
    for checkpoint, slacks in lists.items():
        # An endpoint left off the checkpoint's list has at least the slack
        # of the list's last entry, which proves a miss only when that bound
        # is already too far above sign-off.
        floor = max(slacks.values())
        differences, proven, undecided = [], [], []
        with open(os.path.join(args.details, checkpoint + ".txt"), "w") as detail:
            detail.write("# endpoint signoff_ns checkpoint_ns difference_ns\n")
            for endpoint, reference in worst:
                if endpoint in slacks:
                    difference = slacks[endpoint] - reference
                    differences.append((abs(difference), difference, endpoint))
                    detail.write(f"{endpoint} {reference:.4f} {slacks[endpoint]:.4f} {difference:+.4f}\n")
                elif floor - reference > limit:
                    proven.append(endpoint)
                    detail.write(f"{endpoint} {reference:.4f} >{floor:.4f} >{floor - reference:+.4f}\n")
                else:
                    undecided.append(endpoint)
                    detail.write(f"{endpoint} {reference:.4f} >{floor:.4f} unknown\n")
        largest, signed, where = max(differences) if differences else (0.0, 0.0, "-")
        mean = sum(item[1] for item in differences) / len(differences) if differences else 0.0
        over = sum(1 for item in differences if item[0] > limit) + len(proven)
        verdict = "pass" if over == 0 and not undecided and differences else "FAIL"
        rows.append(
            f"{checkpoint:<10} {len(worst):5d} {len(differences):6d} {mean:+8.3f} {signed:+8.3f} {over:5d} "
            f"{len(undecided):6d}  {verdict}  {where}"
        )
        if over:
            failures.append(f"{checkpoint}: {over} endpoints off by more than {limit} ns, largest {signed:+.3f} ns at {where}")
        if undecided:
            failures.append(
                f"{checkpoint}: {len(undecided)} of the {len(worst)} endpoints are not in its list of {len(slacks)}"
            )
        if not differences:
            failures.append(f"{checkpoint}: no endpoint in common with sign-off")

    with open(args.table, "w") as table:
        table.write(
            f"# {len(worst)} worst sign-off setup endpoints ({facts}), limit {limit} ns\n"
            "# checkpoint compared listed mean_ns largest_ns over unlisted verdict endpoint_of_largest\n"
        )
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))

    if failures:
        print(f"SLACK CORRELATION FAIL: {'; '.join(failures)}, see {args.table}")
        return 1
    print(f"SLACK CORRELATION PASS: {len(lists)} checkpoints within {limit} ns on the {len(worst)} worst sign-off endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
