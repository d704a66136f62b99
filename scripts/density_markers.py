#!/usr/bin/env python3
"""Markers of the kit's density deck, by rule."""

import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 3:
        print("usage: density_markers.py REPORT.lyrdb DECK.log")
        return 1
    report_file, log_file = sys.argv[1:]

    # A report can be left over from an earlier run, so the log must show
    # that this one ran to the end.
    try:
        with open(log_file) as log:
            text = log.read()
    except OSError as error:
        print(f"DENSITY FAIL: cannot read the deck's log: {error}")
        return 1
    if "KLayout DRC run for density table completed" not in text:
        print(f"DENSITY FAIL: the deck did not run to the end, see {log_file}")
        return 1
    try:
        root = ElementTree.parse(report_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"DENSITY FAIL: cannot read {report_file}: {error}")
        return 1
    if root.tag != "report-database" or root.find("items") is None:
        print(f"DENSITY FAIL: {report_file} is no report database")
        return 1

    rules = collections.Counter()
    for item in root.find("items").findall("item"):
        category = item.findtext("category")
        if category is None:
            print(f"DENSITY FAIL: an item without a rule in {report_file}")
            return 1
        rules[category.strip("'")] += 1
    for rule, count in sorted(rules.items()):
        print(f"{rule:<10} {count:>3} markers")
    if rules:
        print(f"DENSITY FAIL: {sum(rules.values())} markers of {len(rules)} rules in {report_file}")
        return 1
    print(f"DENSITY PASS: no marker in {report_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
