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

Release 1.0 was handed to chip integration, and each later release is an ECO
on the database of the one before: 1.1 adds a register, 1.2 fixes the
window's sent entries (design review L2), 1.3 is the tape-out database with
spare cells, capture timing, decaps and metal fill, and 1.4, the current
release, fixes design review G9 in metal alone with 25 of 1.3's spare cells.

![Release 1.4's routed layout](doc/images/cheddar_mac_1_4.png)

Release 1.4's routed layout without its fill (the database holds none),
drawn by `scripts/routed_picture.tcl` from the build of run X13: the retry
buffer's SRAMs south, the reorder buffer's north, the logic between them.

## Targets and results of release 1.4

Figures are from the whole sign-off X13 of release 1.4 (`signoff run
signoff/cheddar_mac_eco_1_4.toml --record`) on the build of commit
`d4120a1`, and from `make eco-fill-checks-1.4` (run FC5), `make
eco-checks-1.4` and `make check-eco-masks-1.4` on the same build
(`runs/eco_release_1_4.rst`). Figures "with fill" are the project's own
extraction and timing of the filled layout, which stand in because
sign-off's extraction leaves fill out. The figures of releases 1.0 to 1.3
are in `doc/release_notes.rst`.

| Target | Release 1.4 | Status |
|---|---|---|
| Core clock 8.70 ns at the slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | setup slack +0.210 ns; +0.204 ns with fill | met |
| Register clock 17.40 ns, scan shift and capture 40 ns | shift and capture setup +16.07 ns | met |
| Hold at the fast corner, 50 ps uncertainty | +0.055 ns in func, shift and capture; +0.067 ns with fill (grounded fill helps hold, so the unfilled figure is the bound) | met |
| Port budgets: PHY 3.5 ns, host 4.35 ns, AXI4-Lite 7.8 ns, others 50% | sign-off `sdc`, `slack` and `clocks` pass in three modes; port skew 0.099 ns | met |
| Modes func, shift and capture, full scan, clock gating | 3,518 scan flops in 8 chains, longest 482 (chain 1, with the two spare flops), all shifted through in simulation; 33 clock gates | met |
| Outline 1.6:1, PHY west, host east, AXI4-Lite north | die 2233.44 x 1394.82 um, ratio 1.6012; ports, pins and outline frozen | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | `routing` passes; TopMetal2 check on the filled GDS passes | met |
| Static IR drop 2% per rail | 0.032% (0.39 mV) | met |
| DRC and LVS, the kit's density rules | filled GDS: 0 markers, density included; LVS passes | met |
| Densities after fill | Activ 36.8%, Metal1 to Metal5 38.8 to 48.9%, TopMetal1 29.3%, TopMetal2 26.0%; lowest 800 um window 27.2% (Metal2) against 25% | met |
| One subframe per 34 cycles each way | tx 34.0, rx 33.98 cycles per subframe | met |
| New subframe host to PHY in at most 6 cycles; block ack at most 10 cycles after the last received beat | 5 and 5 cycles | met |
| About 19,400 cells | patched RTL 19,449 synthesized; the layout is 1.3's cells, 25 spares put to use | met |
| Metal-only ECO: no cell added, removed, resized or moved, nets rerouted at most 236, base layers kept | 0, 0, 0, 0; 72 rerouted; frozen check with `base_layers` passes; only Metal1 to Metal5 and Via1 to Via4 change | met |
| No number sent outside [base, next), whatever ACK arrives (design review L2, G9), and no frame left open (I7) | `ack_in_open_frame` passes on 1.4, fails on 1.0 to 1.3 and, for the open frame, on the first form of the fix; `ack_in_flight` passes | met |
| Pre-route per-layer R and C within 10% of OpenRCX | R within 0.9%, C within 5.5%; with fill and the table's fill part C within 5.5% | met |
| Setup slack of the 500 worst endpoints within 0.26 ns of sign-off at each checkpoint | against the timing with fill: 0.176 ns at the checkpoint after global route, 0.176 ns routed | met |
| Clock skew 0.15 ns and insertion 1.5 ns (planning limits of the specification) | core_clk 0.209 ns and 2.009 ns, reg_clk 1.938 ns, as release 1.0's tree | open since release 1.0, see `runs/clock_tree_attempt4.rst` |
| Hand-off views read back as the chip reads them | LEF, Liberty within 5 ps of flat timing at three corners, SPEF equal to the extraction with fill, netlists and GDS equal to what sign-off checked | met |

## What is closed and what is open

Release 1.4's whole sign-off X13 gave SIGNOFF PASS with 30 checks, its
frozen check with `base_layers`, its goals and the density rules among them.
Its release run W16, `make signoff` in a clean checkout of the release
commit `d701ead` (148.3 min), rebuilt all five layouts byte for byte and
gave SIGNOFF PASS for releases 1.0 to 1.4, with every recorded figure
unchanged (`runs/signoff_release_1_4.rst`).

Closed on release 1.4: bench (twelve runs, `ack_in_open_frame` among them),
coverage (99.7% of lines, 98.4% of branches), mutants (all drawn caught),
gate-level simulation, equivalence of the metal-only netlist with the
patched RTL, crossings, timing in every mode at every corner, electrical
rules, power (31.5 mW on the workload), IR drop, routing, antennas, LVS, DRC
with the density rules, the timing with fill, the scan shift through every
chain with the grown chain 1, the reset check, the TopMetal2 spacing, the
chip fill check, both correlation figures and the read-back of the hand-off
views. Design review I7, the frame that the first form of the fix left
open, is fixed: the MAC ends such a frame with the close beat.

Open: the clock tree's planning limits, on every release, so `make
signoff` fails on the project's clock-tree check and the block is not
signed off; and sign-off's extraction, which leaves fill out (a `tool:` row
in `signoff/pending`; the project's timing with fill stands in). Releases
1.0 and 1.1 keep design review L2, and 1.0 to 1.3 keep G9, as errata that
`doc/release_notes.rst` describes with the other known limits.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, which are
named only in `tools/` (see `tools/README.rst` for their versions and the step
each runs). Open tools (OpenROAD for the wire table and pictures, KLayout for
the GDS merge, the fill and the mask comparison, Rumur for the protocol
models, SymbiYosys for the proofs of mutant survivors) do the rest. The kit is
read at run time from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, and the project's test command: bench, coverage and mutants of each release, the flow through placement with the floorplan check, equivalence of the placed netlist, the early constraint check and the RTL proofs |
| `make signoff` | everything from a clean checkout: the five releases, their sign-off runs, the timing with fill of releases 1.3 and 1.4, and the project's own scripts on each layout (about two hours) |
| `make final` | release 1.0: synthesis to the final database and GDS |
| `make eco`, `make eco-1.2`, `make eco-1.3`, `make eco-1.4` | each later release on the database of the one before, with its GDS (filled from 1.3), picture and hand-off views in `build/eco*/` |
| `make eco-checks-1.4`, `make eco-fill-checks-1.4` | the project's checks and the timing with fill on release 1.4 (after its sign-off); the same targets exist for each release |
| `make check-eco-masks-1.4` | compares 1.4's filled GDS with 1.3's layer by layer and fails if any mask but Metal1 to Metal5 and Via1 to Via4 changed; `check-eco-masks-broken-1.4` requires it to fail on 1.3 against 1.2 |
| `make check-eco-ack-in-open-frame` | runs 1.4's `ack_in_open_frame` on the RTL of each release and requires it to fail on 1.0 to 1.3 and to pass on 1.4; `check-eco-open-frame-ends` requires it to fail on the first form of 1.4's fix (a frame left open, design review I7) and to pass on 1.4; `check-eco-ack-frees-unsent` does the same for L2 |
| `make fill-1.4`, `make check-fill-chip-1.4` | the fill stage, and the chip's fill over the filled block with the no-fill markers |
| `make checks-selftest` | shows that each of the project's checks fails on a bad input |
| `make model` | the Murphi models of the window protocol |

CI runs `bash .ci/run`, which calls `make ci`. It takes about five minutes.

## Documents

- `doc/specification.rst`: the specification, with its clocking, resets,
  window rules, floorplan, the derivation of the main sizes and margins, and
  the plan of each release.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/flow.rst`: the flow, its technology set-up and margins, and how to
  measure the correlation figures on a new block.
- `doc/release_notes.rst`: what each release holds, its sign-off runs, the
  masks that 1.4 changes, the open items, the views' checksums, the known
  limits and the figures of releases 1.0 to 1.3.
- `eco/`: the RTL and bench patches of releases 1.1, 1.2 and 1.4, and 1.4's
  spare plan.
- `runs/`: the run table and a record of each run that decided something.
