"""Metal fill of a release's GDS by the kit's own generator."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys

TIME = ["/usr/bin/time", "-f", "%e s, %M kB at most", "-o"]
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STEPS = ["prepare", "activ", "metal", "top", "merge"]

# The top metals' 5 x 10 um squares lie on a grid of 8.05 x 13.05 um that
# is fixed to the origin
TOP_PITCH = ["8.05", "13.05"]


def number(text):
    float(text)
    return text


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the DEF")
    parser.add_argument("--gds", required=True, help="unfilled GDS")
    parser.add_argument("--out", required=True, help="folder of the filled GDS")
    parser.add_argument("--top", default="cheddar_mac")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the DEF, technology first")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map")
    parser.add_argument("--tech", required=True, help="the flow's technology set-up, for the extraction")
    parser.add_argument("--liberty", action="append", required=True, help="library of the slow corner")
    parser.add_argument("--threads", type=int, default=4, help="threads of the density table")

    settings = parser.add_argument_group("settings")
    settings.add_argument("--layers", default=" ".join(LAYERS), help="layers that the generator fills")
    settings.add_argument("--reuse", help="filled GDS of the release before")
    settings.add_argument("--reuse-layers", default="", help="layers whose fill stays that of --reuse")
    settings.add_argument("--edge", type=number, default="3.05", help="fill-free margin inside the die, um")
    settings.add_argument("--clock-keepout", type=number, default="2.0",
                          help="um kept clear around clock wires, on their layer")
    settings.add_argument("--macro-layers", default="Metal1 Metal2 Metal3 Metal4", help="layers kept clear over the SRAMs")
    settings.add_argument("--macro-pin-band", type=number, default="10.0",
                          help="depth of the band kept clear outside an SRAM's pin edge, um")
    settings.add_argument("--device-margin", type=number, default="1.5",
                          help="growth of each instance's device layers for the Activ and GatPoly step, um")
    settings.add_argument("--top-passes", type=int, default=5, help="passes of the top-metal step")
    # 0.45 um keeps a little over the rules' 0.42 um. The generator's batch
    # mode takes 1.5 and 2.0 um, which leave this block under the density
    # minima.
    settings.add_argument("--metal-distances", default="0.45 0.45 0.45 0.45 0.45",
                          help="fill-to-fill distances of the Metal step on Metal1 to Metal5, um; "
                          "empty for the generator's batch distances")
    settings.add_argument("--critical-slack", type=number, default="2.0",
                          help="setup slack under which a path's nets keep fill further off, ns")
    settings.add_argument("--critical-keepout", type=number, default="2.0",
                          help="um kept clear around those nets' wires, on their layer and the layers beside")
    settings.add_argument("--critical-sdc", required=True, help="functional constraints that time the paths")
    settings.add_argument("--critical-kept", help="keep-out nets of the release before")
    settings.add_argument("--critical-before", help="DEF of the release before")
    arguments = parser.parse_args()

    layers = arguments.layers.split() + arguments.reuse_layers.split()
    if not set(layers) <= set(LAYERS):
        parser.error(f"unknown layers {' '.join(sorted(set(layers) - set(LAYERS)))}")
    if bool(arguments.reuse) != bool(arguments.reuse_layers.split()):
        parser.error("--reuse and --reuse-layers go together")
    if bool(arguments.critical_kept) != bool(arguments.critical_before):
        parser.error("--critical-kept and --critical-before go together")
    try:
        for distance in arguments.metal_distances.split():
            number(distance)
    except ValueError:
        parser.error(f"--metal-distances takes numbers, not {arguments.metal_distances}")
    return arguments


def start(command, log, cwd=None, environment=None, time_file=None):
    if time_file:
        command = TIME + [time_file] + command
    print((f"cd {cwd} && " if cwd else "") + shlex.join(command), flush=True)
    with open(log, "w") as output:
        return subprocess.Popen(command, cwd=cwd, env=dict(os.environ, **(environment or {})),
                                stdout=output, stderr=subprocess.STDOUT)


def finish(process, log, echo=False):
    code = process.wait()
    with open(log) as output:
        lines = output.readlines()
    if echo:
        print("".join(lines), end="", flush=True)
    if code != 0:
        if not echo:
            print("".join(lines[-5:]), end="")
        sys.exit(f"fill: {shlex.join(process.args)} failed, see {log}")


def run(command, log, echo=False, **options):
    finish(start(command, log, **options), log, echo)


def call(command, **options):
    print(shlex.join(command), flush=True)
    result = subprocess.run(command, **options)
    if result.returncode != 0:
        sys.exit(f"fill: {shlex.join(command)} failed")
    return result


def critical_nets(arguments, folder):
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad")) + ["-exit", "-no_init", "-threads", "1"]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Extraction of the unfilled layout, equal to sign-off's
    run(openroad + ["scripts/extract_routed.tcl"], os.path.join(folder, "rcx.log"),
        environment={"CHECK_DEF": arguments.def_file, "CHECK_SPEF": os.path.join(folder, "rcx.spef"),
                     "CHECK_TECH": arguments.tech})

    # Nets of the setup paths with least slack, at the slow corner in func
    log = os.path.join(folder, "nets.log")
    nets = os.path.join(folder, "nets.txt")
    run(openroad + ["flow/fill_critical_nets.tcl"], log,
        environment={"CRITICAL_LIBERTY": " ".join(arguments.liberty), "CRITICAL_NETLIST": arguments.netlist,
                     "CRITICAL_SPEF": os.path.join(folder, "rcx_slow.spef"), "CRITICAL_SDC": arguments.critical_sdc,
                     "CRITICAL_SLACK": arguments.critical_slack, "CRITICAL_NETS": nets + ".tmp"})
    with open(log) as lines:
        print(lines.readlines()[-1], end="")

    # A metal-only release keeps the list of the release before, and adds
    # only those of its own nets whose pins or wires the change touched, so
    # that fill changes only near changed wires.
    if arguments.critical_kept:
        listing = call([sys.executable, "flow/fill_changed_nets.py", "--before", arguments.critical_before,
                        "--after", arguments.def_file, "--nets", nets + ".tmp"], stdout=subprocess.PIPE, text=True).stdout
        with open(arguments.critical_kept) as lines:
            listing += "".join(line if line.endswith("\n") else line + "\n" for line in lines if not line.startswith("#"))
        with open(nets + ".tmp", "w") as output:
            output.write(listing)
        print(listing.splitlines()[0])
    os.replace(nets + ".tmp", nets)
    return nets


def main():
    arguments = parse_arguments()
    python = sys.executable
    out = arguments.out
    work = os.path.join(out, "work")
    layers = arguments.layers.split()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout")
    generator = os.path.join(kit, "tech/scripts/filler.py")
    klayout = ["env", "PDK=ihp-sg13g2", f"KLAYOUT_PATH={kit}", "klayout", "-n", "sg13g2", "-zz"]

    for name in ("final.gds", "fill_metal.txt", "density.txt", "fill.log"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    nets = critical_nets(arguments, os.path.join(out, "critical"))

    # Inputs of the generator
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    run([python, "flow/fill_prepare.py", "--def", arguments.def_file, "--gds", arguments.gds]
        + [word for lef in arguments.lef for word in ("--lef", lef)]
        + ["--map", arguments.map_file, "--top", arguments.top, "--edge", arguments.edge,
           "--clock-keepout", arguments.clock_keepout, "--macro-layers", arguments.macro_layers,
           "--macro-pin-band", arguments.macro_pin_band, "--device-margin", arguments.device_margin,
           "--critical-nets", nets, "--critical-keepout", arguments.critical_keepout,
           "--metal-out", os.path.join(work, "metal_in.gds"), "--activ-out", os.path.join(work, "activ_in.gds")],
        os.path.join(work, "prepare.log"), echo=True, time_file=os.path.join(work, "prepare.time"))

    # The generator's steps side by side, each for the layers that it fills
    steps = {}
    if {"Activ", "GatPoly"} & set(layers):
        steps["activ"] = start(klayout + ["-r", generator, "-rd", "output_file=activ_out.gds",
                                          "-rd", "no_metal", "-rd", "no_topmetal", "activ_in.gds"],
                               os.path.join(work, "activ.log"), cwd=work, time_file="activ.time")
    if any(layer.startswith("Metal") for layer in layers):
        distances = arguments.metal_distances.split()
        metal = klayout + ["-r", generator]
        if distances:
            metal = klayout + ["-r", os.path.abspath("flow/fill_distances.rb"), "-rd", f"generator={generator}",
                               "-rd", "distances=" + ",".join(distances)]
        steps["metal"] = start(metal + ["-rd", "output_file=metal_out.gds", "-rd", "no_activ",
                                        "-rd", "no_topmetal", "metal_in.gds"],
                               os.path.join(work, "metal.log"), cwd=work, time_file="metal.time")
    # The squares fit between the supply straps only where the grid happens
    # to fall into a gap, so the step runs in passes on copies shifted by a
    # share of the grid.
    if any(layer.startswith("TopMetal") for layer in layers):
        steps["top"] = start([python, "flow/fill_passes.py", "--input", os.path.join(work, "metal_in.gds"),
                              "--run", " ".join(klayout + ["-r", generator, "-rd", "no_activ", "-rd", "no_metal", "-rd"]),
                              "--passes", str(arguments.top_passes), "--pitch", *TOP_PITCH, "--work", work,
                              "--out", os.path.join(work, "top_out.gds")],
                             os.path.join(work, "top.log"), time_file=os.path.join(work, "top.time"))
    for process in steps.values():
        process.wait()
    for step, process in steps.items():
        finish(process, os.path.join(work, f"{step}.log"))

    # The fill in a copy of the GDS
    reuse = ["--reuse", arguments.reuse, "--reuse-layers", arguments.reuse_layers] if arguments.reuse else []
    run([python, "flow/fill_merge.py", "--gds", arguments.gds, "--top", arguments.top]
        + [word for step in steps for word in ("--fill", os.path.join(work, f"{step}_out.gds"))]
        + ["--layers", arguments.layers, "--edge", arguments.edge] + reuse
        + ["--out", os.path.join(out, "final.gds"), "--list", os.path.join(out, "fill_metal.txt")],
        os.path.join(work, "merge.log"), echo=True, time_file=os.path.join(work, "merge.time"))
    with open(os.path.join(out, "fill.log"), "w") as log:
        for step in STEPS:
            if not os.path.exists(os.path.join(work, f"{step}.log")):
                continue
            log.write(f"== {step}\n")
            for suffix in (".log", ".time"):
                with open(os.path.join(work, step + suffix)) as part:
                    log.write(part.read())

    # Densities before and after
    density = os.path.join(out, "density.txt")
    call([python, "scripts/fill_density.py", "--before", arguments.gds, "--after", os.path.join(out, "final.gds"),
          "--top", arguments.top, "--threads", str(arguments.threads), "--out", density + ".tmp"])
    os.replace(density + ".tmp", density)
    return 0


if __name__ == "__main__":
    sys.exit(main())
