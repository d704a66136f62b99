#!/usr/bin/env python3
"""Scan chain lengths of a layout against the integration notes.

The integration notes give each chain's length for every release in the
table "Scan chain lengths by release". The chain table of a layout comes
from scripts/scan_chains.tcl. The check fails on any chain whose length
differs, on a chain that either side lacks, and on a table it cannot read.
"""
import argparse
import re
import sys

TITLE = "Scan chain lengths by release"


def fail(message):
    print(f"SCAN CHAIN LENGTHS FAIL: {message}")
    sys.exit(1)


def documented(path, release):
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {TITLE}"]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} tables titled '{TITLE}'")
    rows = []
    for line in lines[starts[0] + 1:]:
        if line.strip() == "" or line.startswith("   :"):
            continue
        if not line.startswith("   "):
            break
        match = re.match(r"^   (\*| ) +- (.*)$", line)
        if not match:
            fail(f"unparsed line in the table: {line!r}")
        if match.group(1) == "*":
            rows.append([])
        rows[-1].append(match.group(2).strip())
    if len(rows) < 2:
        fail("the table has no rows")
    header = rows[0]
    if release not in header:
        fail(f"the table has no column for release {release} (columns {header[1:]})")
    column = header.index(release)
    lengths = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"row {row} has {len(row)} cells, the header {len(header)}")
        name = re.fullmatch(r"(\d+)", row[0])
        if not name:
            fail(f"unparsed chain name {row[0]!r}")
        value = row[column].replace(",", "")
        if not value.isdigit():
            fail(f"chain {row[0]}: unparsed length {row[column]!r} for release {release}")
        lengths[int(name.group(1))] = int(value)
    return lengths


def measured(path):
    lengths = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {path}: {line.strip()!r}")
        lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    notes = documented(args.doc, args.release)
    layout = measured(args.chains)
    misses = []
    for chain in sorted(set(notes) | set(layout)):
        if chain not in layout:
            misses.append(f"chain {chain} is documented ({notes[chain]}) but not in the layout")
        elif chain not in notes:
            misses.append(f"chain {chain} ({layout[chain]} flops) is not documented")
        elif notes[chain] != layout[chain]:
            misses.append(f"chain {chain} holds {layout[chain]} flops, the notes say {notes[chain]}")
    if misses:
        fail(f"release {args.release}: " + "; ".join(misses))
    print(f"SCAN CHAIN LENGTHS PASS: release {args.release}, {len(layout)} chains as documented, "
          f"longest {max(layout.values())}")


if __name__ == "__main__":
    main()
