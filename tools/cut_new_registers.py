#!/usr/bin/env python3
"""Cuts the registers that eqcheck found without partner into inputs of both netlists"""

import argparse
import json
import re


def add_inputs(text, ports):
    header_end = text.index(");", text.index("module "))
    text = text[:header_end] + "".join(f", {port}" for port in ports) + text[header_end:]
    body = text.index(";", header_end) + 2
    return text[:body] + "".join(f"  input {port};\n" for port in ports) + text[body:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the first comparison")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-out", required=True)
    parser.add_argument("--new-out", required=True)
    args = parser.parse_args()

    diagnosis = json.load(open(args.report)).get("diagnosis", {})
    names = [item["register"] for item in diagnosis.get("unmatched", []) if item.get("design") == "candidate"]

    # Each output of a cut register is driven from a new input through a buffer or inverter
    text = open(args.new).read()
    ports = []
    for name in names:
        match = re.search(r"^\s*\w+\s+\\" + re.escape(name) + r"\s+\(.*?\);\n", text, re.S | re.M)
        if not match:
            raise SystemExit(f"register {name} is not in {args.new}")
        cells = []
        for pin, net in re.findall(r"\.(Q|Q_N)\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(0)):
            port = f"cut_{len(ports)}"
            ports.append(port)
            if pin == "Q":
                cells.append(f"  sg13g2_buf_1 {port}_cell (.A({port}), .X({net}));\n")
            else:
                cells.append(f"  sg13g2_inv_1 {port}_cell (.A({port}), .Y({net}));\n")
        text = text[:match.start()] + "".join(cells) + text[match.end():]

    open(args.new_out, "w").write(add_inputs(text, ports))
    open(args.old_out, "w").write(add_inputs(open(args.old).read(), ports))
    print(f"{len(names)} registers without partner cut into {len(ports)} inputs")


if __name__ == "__main__":
    main()
