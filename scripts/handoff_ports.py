"""Top wrapper of the hand-off block and its port constraints counted from the clock ports."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--sdc", required=True, help="hand-off constraints")
    parser.add_argument("--top", default="cheddar_mac")
    parser.add_argument("--wrapper", required=True, help="wrapper netlist to write")
    parser.add_argument("--ports-sdc", required=True, help="constraints to write")
    return parser.parse_args()


def module_ports(netlist, top):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
    with open(netlist) as lines:
        for line in lines:
            if line.startswith(f"module {top} "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith(" wire") or line.lstrip().startswith(("sg13g2_", "RM_")) or line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, bus, name = match.groups()
                if direction == "inout":
                    sys.exit(f"error: inout port {name} in {netlist}")
                ports.append((direction, (bus or "").strip(), name))
    if not ports:
        sys.exit(f"error: no ports of {top} in {netlist}")
    return ports


def main():
    arguments = parse_arguments()
    ports = module_ports(arguments.netlist, arguments.top)

    with open(arguments.wrapper, "w") as wrapper:
        wrapper.write(f"module {arguments.top}_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, bus, name in ports:
            wrapper.write(f"  {direction} {bus + ' ' if bus else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        wrapper.write(f"  {arguments.top} u_block (\n    {connections});\nendmodule\n")

    # The block's own constraints refer the port delays to a register's clock
    # pin, which a timing model has not got. Both sides of the comparison
    # therefore count the delays from the clock ports, and the driving cells
    # go, as for the views.
    kept = 0
    reference = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
    with open(arguments.sdc) as source, open(arguments.ports_sdc, "w") as target:
        for line in source:
            if line.startswith(("set_driving_cell", "current_design")):
                continue
            if line.startswith(("set_input_delay", "set_output_delay")):
                line = reference.sub("", line)
                if "-reference_pin" in line:
                    sys.exit(f"error: reference pin not understood: {line.strip()}")
            target.write(line)
            kept += 1
    print(f"{len(ports)} ports, {kept} constraint lines")


if __name__ == "__main__":
    main()
