#!/usr/bin/env python3
"""Nets of a list whose pins or wires differ between two DEF files."""

import argparse
import hashlib
import sys


def net_digests(path):
    digests = {}
    section = False
    name = None
    body = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not section:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                body = []
            body.append(stripped)
            if stripped.endswith(";") and name is not None:
                digests[name] = hashlib.sha1("\n".join(body).encode()).hexdigest()
                name = None
    if not digests:
        sys.exit(f"no nets in {path}")
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="file of nets, one a line")
    args = parser.parse_args()

    before = net_digests(args.before)
    after = net_digests(args.after)
    changed = {name for name, digest in after.items() if before.get(name) != digest}
    with open(args.nets) as lines:
        wanted = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    kept = [name for name in wanted if name.replace("\\", "") in changed]
    print(f"# {len(kept)} of {len(wanted)} nets changed pins or wires, of {len(changed)} changed in all")
    for name in kept:
        print(name)


if __name__ == "__main__":
    main()
