#!/usr/bin/env python3
"""Design file of a patched copy of the project, naming the copy's files.

The copy holds rtl/, tb/, model/, constraints/ and design.json with a
release's patches applied. Its design file then names the copy's sources,
and takes the clock periods and the flow's constraints of the release where
they are given.
"""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    parser.add_argument("copy", help="the copy's folder, as the project's root names it")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock port")
    parser.add_argument("--sdc", help="the flow's functional constraints")
    args = parser.parse_args()

    design = json.load(open(args.design))
    copy = lambda path: f"{args.copy}/{path}"
    design["files"] = [copy(path) for path in design["files"]]
    design["inc"] = [copy(path) for path in design["inc"]]
    design["model"] = copy(design["model"])
    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [copy(path) for path in design["bench"]["inc"]]
    periods = {port: float(ns) for port, ns in (item.split("=") for item in args.period)}
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        parser.error(f"no clock port {', '.join(periods)} in {args.design}")
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]
    json.dump(design, open(args.design, "w"), indent=2)


if __name__ == "__main__":
    main()
