# Cheddar-MAC

Cheddar-MAC (`cheddar_mac`) is the aggregation and retransmission MAC of a
close-proximity multi-gigabit link chip, built as a flat block on IHP SG13G2.
It sits between the baseband PHY (west edge) and the host bridge (east edge).
On transmit it takes 256-byte subframes from the host, numbers them, adds a
header and a CRC-32, streams them to the PHY as aggregates and keeps a copy in
a retry buffer of four 512x64 SRAMs until the peer's block ack frees it. On
receive it checks each subframe, parks it in a reorder buffer of four more
SRAMs, releases subframes to the host in sequence and answers every data frame
with a block ack. Registers and counters sit behind AXI4-Lite (north edge).
Each direction sustains one subframe every 34 cycles of the 115 MHz core
clock, about 6.9 Gb/s.

![Routed layout](doc/images/cheddar_mac_routed.png)

The picture is the final layout, drawn from the build of run W5 by
`scripts/routed_picture.tcl` with supply nets and fill hidden. Every later
run of the default flow rebuilt that layout byte for byte. The
two SRAM bands (retry buffer south, reorder buffer north) face each other
across their channels, and the logic fills the region between them.

## Targets and results

Figures are from the release run W8, `make signoff` in a clean checkout of
the release commit `f828ca7` (`runs/signoff_release.rst`), unless a row names
another run. It rebuilt the final layout of commit `24b81a4` (runs W5 to W7)
byte for byte, and its figures equal theirs (`runs/signoff_final.rst`,
`runs/correlation.rst`, `runs/runs.rst`). The bench figures are the largest
over all ten runs.

| Target | Measured | Status |
|---|---|---|
| Core clock 8.70 ns at the slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | setup slack +0.375 ns (func, slow) | met |
| Register clock 17.40 ns (core divided by two), scan shift 40 ns | crossings timed as ordinary paths; shift setup +16.09 ns | met |
| Hold at the fast corner, 50 ps uncertainty | hold slack +0.040 ns (func, fast) | met |
| Port budgets: PHY 3.5 ns, host 4.35 ns, AXI4-Lite 7.8 ns, others 50% | sign-off `sdc`, `slack` and `clocks` pass; port skew 0.097 ns | met |
| Modes func and shift, full scan, clock gating | both modes at three corners; 3,482 scan flops in 8 chains, shifted through in simulation; 32 clock gates | met |
| Outline 1.6:1, PHY west, host east, AXI4-Lite north | die 2233.44 x 1394.82 um, ratio 1.6012; floorplan check passes | met |
| 54% starting utilization | 53.6% at the floorplan, 55.5% placed | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | sign-off `routing` passes; TopMetal2 spacing check passes | met |
| Static IR drop 2% per rail | 0.030% (0.36 mV), fed at the TopMetal2 pins | met |
| DRC and LVS | 0 DRC markers, LVS passes; the kit's density check, which sign-off leaves out, fails without fill (run D1) | met, density left to the chip's fill |
| One subframe per 34 cycles each way | tx 34.0, rx 33.98 cycles per subframe (`test=workload`) | met |
| New subframe host to PHY in at most 6 cycles | 5 cycles | met |
| Block ack at most 10 cycles after the last received beat | 5 cycles | met |
| About 19,400 cells (first estimate 31,000, corrected from the measured netlist) | 19,430 synthesized at `WINDOW` = 64 (runs S1 and W5) | met, see `runs/first_synthesis.rst` |
| Pre-route per-layer R and C within 10% of OpenRCX | R within 1.0%, C within 5.8% on every signal layer | met |
| Setup slack of the 500 worst endpoints within 0.26 ns of sign-off, from the clock tree on | largest gap 0.226 ns at the clock tree, 0.214 ns at global route, 0.127 ns routed | met |
| Clock skew 0.15 ns and insertion 1.5 ns (planning limits of the specification) | core_clk 0.203 ns and 1.993 ns, reg_clk 1.909 ns; best insertion found 1.788 ns (run T1, not adopted) | open after four attempts, see `runs/clock_tree_attempt4.rst` |
| Hand-off views read back as the chip reads them | LEF pins, size and obstructions; Liberty within 5 ps of flat timing on every port arc at three corners; SPEF equal to sign-off's extraction; netlists and GDS equal to what sign-off checked (`runs/handoff_views.rst`) | met |

## What is closed and what is open

The block is **not signed off**. The sign-off command passes: the release
run W8 gave SIGNOFF PASS with 30 checks, the recorded figures unchanged. One of the
project's own scripts still fails, so `make signoff` fails. It stands in
`signoff/pending` with its figures: the clock tree's insertion delay and
skew against the specification's planning limits, missed after four
attempts. The best insertion, 1.788 ns from a hand-built tree, was not
adopted because the checkpoint slack correlation failed with it
(`runs/clock_tree_attempt4.rst`).

Closed: bench (ten runs, about 20 s), coverage (98.4% of lines, 96.7% of
branches), mutants (all 50 drawn caught), gate-level simulation, equivalence
and RTL checks, crossings, timing in both modes at every corner, electrical
rules, power (31.4 mW on the workload), IR drop, routing, antennas, DRC, LVS,
the outline goal, the scan shift through every chain, the reset check of
control outputs, the TopMetal2 spacing, the starting utilization, both
correlation figures and the read-back of the hand-off views.

Open or not checked, and listed in `doc/release_notes.rst` with the limits of the
bench and of the hand-off: metal density (the block has no fill and fails
the kit's density check, so the chip's fill must enter it, see
`doc/integration.rst`), the IR drop of the
chip's grid above the block's TopMetal2 pins, and capture cycles in scan
mode.

The block is one level with no hardened partition, so there is no
hierarchy to time flat and the flat-timing script of a hierarchical block
does not apply.

## RTL freeze

The RTL is frozen at commit `3384244`. At that point the netlist holds
376,279 um² of standard cells after the scan swap, measured at the floorplan,
and the outline for 54% starting utilization at 1.6:1 is a core of
2169.12 x 1357.02 um in a die of 2233.44 x 1394.82 um (derived in the
specification, "Floorplan"). From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, which are
named only in `tools/` (see `tools/README.rst` for their versions and the step
each runs). Open tools (OpenROAD for the wire table and pictures, KLayout for
the GDS merge, Rumur for the protocol models) do the rest. The kit is read at
run time from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, and the project's test command: bench, coverage and mutants, the flow through placement with the floorplan check, equivalence of the placed netlist, and the early constraint check |
| `make final` | synthesis to the final database and GDS (about a minute) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC in `build/handoff/` |
| `make check-handoff` | reads the hand-off views back and compares them with the layout and with sign-off (after `make signoff`) |
| `make checks-selftest` | shows that each of the project's checks fails on a bad input |
| `make final CTS_TREE=hand` | the layout with the hand-built clock trees of run T1, not adopted |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the project's own scripts |
| `make model` | the two Murphi models of the window protocol (outside CI) |

CI runs `bash .ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: the specification, with its clocking, resets,
  window rules, floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/flow.rst`: the flow, its technology set-up and margins, and how to
  measure the correlation figures on a new block.
- `doc/release_notes.rst`: what release 1.0 holds, its sign-off run, the
  open items, the views' checksums and the known limits.
- `runs/`: the run table and a record of each run that decided something.
