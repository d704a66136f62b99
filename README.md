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
clock, about 6.9 Gb/s. Release 1.0 was handed to chip integration,
release 1.1 adds one register, ACKS_IGNORED, as an ECO on its routed layout,
release 1.2 fixes the window's sent entries (design review L2) as an ECO
on release 1.1's, and release 1.3, the tape-out database, adds spare cells,
timing of scan capture, decap cells in the rows and metal fill to the kit's
density rules as an ECO on release 1.2's.

![Routed layout](doc/images/cheddar_mac_routed.png)

The picture is the final layout, drawn from the build of run W5 by
`scripts/routed_picture.tcl` with supply nets and fill hidden. Every later
run of the default flow rebuilt that layout byte for byte. The
two SRAM bands (retry buffer south, reorder buffer north) face each other
across their channels, and the logic fills the region between them.

![Release 1.3's spare cells](doc/images/cheddar_mac_eco_1_3.png)

Release 1.3's ECO, drawn by `scripts/eco_picture.py` from the build of run
X9 (the same picture as X7's): its eleven groups of spare cells in red over
release 1.2's cells, with the rows' fillers and decap cells left out.

## Targets and results

Release 1.0's figures are from its release run W8, `make signoff` in a clean
checkout of its release commit `f828ca7` (`runs/signoff_release.rst`), which
rebuilt the final layout of commit `24b81a4` byte for byte. Release 1.1's
are from run X5, the ECO's whole sign-off of commit `1a693ac`, and from
`make eco-checks` on the same build (`runs/eco_release_1_1.rst`). Release
1.2's are from run X6, the whole sign-off of its ECO built from commit
`4718748`, and from `make eco-checks-1.2` on the same build
(`runs/eco_release_1_2.rst`). Release 1.3's are from run X9, the whole
sign-off of its ECO (with decaps) and fill built from commit `148dde6`, from
the fill stage's run F6 on the same build, and from `make
eco-fill-checks-1.3` (run FC3) and `make eco-checks-1.3` on it
(`runs/eco_release_1_3.rst`).
The bench figures are the largest over all runs of each release's bench (ten
for 1.0 and 1.1, twelve for 1.2 and 1.3). Figures "with fill" are the
project's own extraction and timing of the filled layout, which stand in
because sign-off's extraction leaves fill out.

| Target | Release 1.0 (W8, `f828ca7`) | Release 1.1 (X5, `1a693ac`) | Release 1.2 (X6, `4718748`) | Release 1.3 (X9, `148dde6`) | Status |
|---|---|---|---|---|---|
| Core clock 8.70 ns at the slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | setup slack +0.375 ns | +0.247 ns | +0.219 ns | +0.215 ns; +0.208 ns with fill | met |
| Register clock 17.40 ns, scan shift and (from 1.3) capture 40 ns | shift setup +16.09 ns | +16.08 ns | +16.08 ns | shift and capture +16.08 ns; +16.07 ns with fill | met |
| Hold at the fast corner, 50 ps uncertainty | +0.040 ns | +0.054 ns | +0.055 ns | +0.055 ns in func, shift and capture; +0.067 ns with fill (grounded fill helps hold, so the unfilled figure is the bound) | met |
| Port budgets: PHY 3.5 ns, host 4.35 ns, AXI4-Lite 7.8 ns, others 50% | sign-off `sdc`, `slack` and `clocks` pass; port skew 0.097 ns | pass; port skew 0.096 ns | pass; port skew 0.094 ns | pass in three modes; port skew 0.100 ns | met |
| Modes func and shift (and capture from 1.3), full scan, clock gating | 3,482 scan flops in 8 chains, longest 481; 32 clock gates | 3,516 in 8 chains, longest 481; 33 clock gates; all shifted through in simulation | the same, no flop added; all shifted through in simulation | the same chains, all shifted through; 22 spare flops off the chains | met |
| Outline 1.6:1, PHY west, host east, AXI4-Lite north | die 2233.44 x 1394.82 um, ratio 1.6012 | the same; ports, pins and outline frozen | the same, frozen | the same, frozen | met |
| 54% starting utilization | 53.6% at the floorplan | the ECO starts from release 1.0's layout | the ECO starts from release 1.1's layout | the ECO starts from release 1.2's layout | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | `routing` and the TopMetal2 check pass | pass | pass | pass, the TopMetal2 check with fill | met |
| Static IR drop 2% per rail | 0.030% (0.36 mV) | 0.030% (0.37 mV) | 0.030% (0.37 mV) | 0.031% (0.37 mV) | met |
| DRC and LVS | 0 DRC markers, LVS passes; the kit's density check fails without fill (run D1) | 0 markers, LVS passes | 0 markers, LVS passes | filled GDS: 0 markers, the density rules included; LVS passes with the decaps | met |
| The kit's density rules after fill (from 1.3) | – | – | – | every minimum and maximum met: Activ 36.8%, Metal1 to Metal5 38.8 to 48.9%, TopMetal1 29.3%, TopMetal2 26.0%; lowest 800 um window 27.4% (Metal2) against 25% | met |
| One subframe per 34 cycles each way | tx 34.0, rx 33.98 cycles per subframe | the same | the same | the same | met |
| New subframe host to PHY in at most 6 cycles; block ack at most 10 cycles after the last received beat | 5 and 5 cycles | 5 and 5 cycles | 5 and 5 cycles | 5 and 5 cycles | met |
| About 19,400 cells (first estimate 31,000, corrected from the measured netlist) | 19,430 synthesized | patched RTL 19,272 synthesized; the ECO adds 765 cells to 1.0's layout | patched RTL 19,352 synthesized; the ECO adds 375 cells to 1.1's layout | RTL of 1.2, 19,352 synthesized; the ECO adds 385 spare and tie cells to 1.2's layout, and 136,188 decaps in filler slots | met |
| ECO: no 1.0 cell moved, cells added at most 1,188, nets rerouted at most 4,036 | – | 0 moved, 0 resized, 765 added, 389 removed, 1,946 rerouted; frozen check passes | – | – | met |
| ECO of 1.2: no 1.1 cell moved, cells added at most 524, nets rerouted at most 1,762 | – | – | 0 moved, 0 resized, 375 added, 154 removed, 914 rerouted; frozen check passes | – | met |
| ECO of 1.3: no 1.2 cell moved, cells added at most 500, nets rerouted at most 1,316 | – | – | – | 0 moved, 0 resized, 385 added, 0 removed, 377 rerouted; frozen check passes | met |
| No number sent outside [base, next), whatever ACK arrives (design review L2) | fails: an ACK that frees a subframe in flight makes it send the number plus 64 | fails, as 1.0 | `ack_in_flight` passes over 39 positions; the pipeline model passes | the RTL of 1.2 | met on 1.2 and 1.3; erratum of 1.0 and 1.1 |
| Pre-route per-layer R and C within 10% of OpenRCX | R within 1.0%, C within 5.8% | R within 0.8%, C within 5.2% | R within 0.9%, C within 5.2% | R within 0.9%, C within 5.4%; with fill and the table's fill part C within 5.5% (without that part 14.8%) | met |
| Setup slack of the 500 worst endpoints within 0.26 ns of sign-off at each checkpoint from the clock tree on | largest gap 0.226 ns (clock tree), 0.214 ns (global route), 0.127 ns (routed) | 0.191 ns and 0.164 ns at the global route of its two repair rounds, 0.175 ns routed | 0.175 ns at the global route of its repair round, 0.175 ns routed | against the timing with fill: 0.172 ns at the global route of its repair round, 0.176 ns routed | met |
| Clock skew 0.15 ns and insertion 1.5 ns (planning limits of the specification) | core_clk 0.203 ns and 1.993 ns, reg_clk 1.909 ns; best insertion found 1.788 ns (run T1, not adopted) | core_clk 0.211 ns and 2.001 ns, reg_clk 1.928 ns | core_clk 0.211 ns and 2.006 ns, reg_clk 1.934 ns | core_clk 0.211 ns and 2.009 ns, reg_clk 1.937 ns | open after four attempts, see `runs/clock_tree_attempt4.rst` |
| Hand-off views read back as the chip reads them | LEF, Liberty within 5 ps of flat timing at three corners, SPEF equal to sign-off's, netlists and GDS equal to what sign-off checked | the same checks pass on the ECO's views | the same checks pass on its views | the same checks pass; SPEF and Liberty from the extraction with fill, and equal to it | met |

## What is closed and what is open

Sign-off gave SIGNOFF PASS with 30 checks for release 1.0 (W8), for the ECO
of release 1.1 (X5) and for the ECO of release 1.2 (X6), each ECO with its
frozen check and goals. Release 1.2's release run W12, `make signoff` in a
clean checkout of `b850445`, rebuilt all three layouts byte for byte and gave
SIGNOFF PASS for each with every recorded figure unchanged
(`runs/signoff_release_1_2.rst`).

Release 1.3's first release run W13, `make signoff` in a clean checkout of
`7694cb1`, rebuilt all four layouts byte for byte, gave SIGNOFF PASS for
releases 1.0 to 1.2 and SIGNOFF OPEN for release 1.3 on the kit's density
rules (`runs/signoff_release_1_3.rst`). Release 1.3 now meets them: the fill
stage answers the kit's generator's distance dialog in batch mode (0.45 um
between squares), keeps fill 2.0 um off the wires of every setup path under
2.0 ns, and the ECO stage puts 136,188 decap cells in the rows where fillers
stood, for Activ (`doc/specification.rst`, "Metal fill"). Its whole
sign-off X9 gave SIGNOFF PASS with 30 checks, density, frozen check, goals
and the capture mode included. Sign-off's extraction leaves the fill out,
which a row beginning with 'tool:' in `signoff/pending` records (tried again
on signoff 1.6d, run FP2). The project's extraction and timing of the filled
layout stand in for it (`make eco-fill-checks-1.3`), and meet setup and hold
in func, shift and capture at both corners (+0.208 ns setup with fill).
Its release run W14, `make signoff` in a clean checkout of its release
commit `072dd39`, rebuilt all four layouts byte for byte and gave SIGNOFF
PASS for all four with their records unchanged; among the project's scripts
only the clock tree failed (`runs/signoff_release_1_3.rst`).

Of the project's own checks, only the clock tree's planning limits fail, on
every release: its insertion delay and skew, missed after four attempts
(`runs/clock_tree_attempt4.rst`). So `make signoff` fails and the block is
not signed off.

Release 1.2 and 1.3 close design review L2. Releases 1.0 and 1.1 keep it as
their erratum: an ACK that frees a subframe whose CRC beat has not gone makes
them retransmit that number plus 64, outside the window.
`make check-eco-ack-frees-unsent` requires that run to fail on 1.0 and 1.1
and to pass on 1.2, and `doc/release_notes.rst` says what a system on the
old releases can do about it.

A first release commit of release 1.1, `6c2a163` (run W9), missed the
checkpoint slack correlation on the ECO. The ECO stage changed after it,
and its figures above replace that commit's. A first release commit of
release 1.2, `ce6f552` (run W11), gave SIGNOFF PASS on all three releases
with the figures above. Two mutants of further draws then proved visible,
and release 1.2's bench gained a test for each, so the release was cut again
with the same layout.

Closed on every release: bench (ten runs, twelve on 1.2 and 1.3), coverage
(98.4% of lines and 96.7% of branches on 1.1's patched RTL, 99.7% and 98.1%
on 1.2's and 1.3's), mutants (all drawn caught, and on 1.2 the survivors of
four more draws have tests or a proof that no output of their unit sees
them, `make ci-proofs`), gate-level simulation, equivalence and RTL checks,
crossings, timing in every mode at every corner, electrical rules, power
(31.4 to 31.5 mW on the workload), IR drop, routing, antennas, LVS, DRC with
the kit's density rules on release 1.3, the outline goal, the scan shift through every
chain, the reset check (control outputs and every register read after
reset), the TopMetal2 spacing, both correlation figures and the read-back
of the hand-off views.

Open or not checked, and listed in `doc/release_notes.rst` with the limits of
the bench and of the hand-off: fill on releases 1.0 to 1.2 (which have
none), the IR drop of the chip's grid above the
block's TopMetal2 pins, and capture cycles in scan mode on releases 1.0 to
1.2. A spare cell lies up to a few hundred micrometres from the logic that a
fix would change, so a fix on a path with under about 0.5 ns of slack cannot
count on one.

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
the GDS merge, Rumur for the protocol models, SymbiYosys for the proof of
a mutant survivor, where the team's equivalence tool gave no answer) do the
rest. The kit is read at run time from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, and the project's test command: bench, coverage and mutants of each release, the flow through placement with the floorplan check, equivalence of the placed netlist, the early constraint check and the RTL proofs |
| `make final` | synthesis to the final database and GDS (about a minute) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC in `build/handoff/` |
| `make check-handoff` | reads the hand-off views back and compares them with the layout and with sign-off (after `make signoff`) |
| `make checks-selftest` | shows that each of the project's checks fails on a bad input |
| `make final CTS_TREE=hand` | the layout with the hand-built clock trees of run T1, not adopted |
| `make eco` | release 1.1: the patches of `eco/1.1` on a copy, its synthesis, and the ECO stage on release 1.0's final database, with its GDS, picture and hand-off views in `build/eco/` |
| `make eco-checks` | the project's checks on release 1.1's layout, after its sign-off (`signoff run signoff/cheddar_mac_eco.toml`) |
| `make eco-exceptions` | writes the list of cells that release 1.1's ECO removed, the frozen check's exceptions, for review and commit |
| `make eco-1.2` | release 1.2: the patches of `eco/1.1` and `eco/1.2` on a copy, its synthesis, and the ECO stage on release 1.1's routed database, with its GDS, picture and hand-off views in `build/eco_1_2/` |
| `make eco-source-1.2`, `make eco-synth-1.2` | release 1.2's patched copy, and its synthesis |
| `make eco-checks-1.2` | the project's checks on release 1.2's layout, after its sign-off (`signoff run signoff/cheddar_mac_eco_1_2.toml`) |
| `make eco-exceptions-1.2` | writes the list of cells that release 1.2's ECO removed, for review and commit |
| `make eco-1.3` | release 1.3: release 1.2's RTL on a copy, its synthesis, the ECO stage with the spare cells and capture timing on release 1.2's routed database, and the fill stage, with the filled GDS, picture and hand-off views (SPEF and Liberty with fill) in `build/eco_1_3/` |
| `make -j3 fill-1.3` | the fill stage alone: the kit's fill generator on release 1.3's layout, the filled GDS, the list of metal fill rectangles and the densities (`build/eco_1_3/fill/`, about 4 minutes). `make -j3 fill-1.2` is the trial on release 1.2's layout |
| `make eco-fill-checks-1.3` | the timing with fill: release 1.3 extracted with its fill and timed in func, shift and capture at the slow and fast corners, the fill's capacitance and the layer RC fit with fill; fails on a negative slack (after its sign-off) |
| `make eco-fill-checks-selftest-1.3` | shows each of those checks, and the correlation against a reference, failing on a bad input |
| `make eco-checks-1.3` | the project's checks on release 1.3's filled layout, its checkpoints held to the timing with fill |
| `make check-fill-chip-1.3` | runs the generator's metal steps over the filled block in a small chip with the no-fill markers of `doc/integration.rst`, and fails if any chip fill lands on the block. `make check-fill-chip-broken-1.3` requires it to fail without the markers |
| `make check-fill-topmetal2-1.3` | the TopMetal2 check on the filled GDS |
| `make signoff` | everything from a clean checkout: the four releases, their sign-off runs, the timing with fill of release 1.3 and the project's own scripts on each layout |
| `make check-eco-ack-frees-unsent` | runs release 1.2's `ack_in_flight` on the RTL of each release and requires it to fail on 1.0 and 1.1 (their erratum) and to pass on 1.2; part of `make signoff` |
| `make model` | the two Murphi models of the window protocol, and the pipeline model with the CRC beat rule of releases 1.0 and 1.1, which must fail (outside CI, about 35 s) |
| `make prove-release-drain` | proves with SymbiYosys that the mutant `~drain_active` of `mac_rx_release` changes no output (about 80 s with its covers, `runs/release_drain_proof.rst`); `make prove-release-drain-broken` shows the proof failing on an observable mutant |
| `make prove-scoreboard-offset`, `make prove-tx-held`, `make prove-rx-answer` | prove that the survivors `offset[5]` stuck at 1, `held_owed`'s clear stuck at 1 and `answer` without reset change no output of their units (a few seconds each, `runs/survivor_proofs.rst`); each has a `-broken` target that must fail |
| `make show-release-slot` | shows the survivor `drain_slot` of `mac_rx_release` at the scoreboard's `header_accept` in a short simulation; `make show-release-slot-broken` runs it on the unmutated unit, where it must fail |

CI runs `bash .ci/run`, which calls `make ci`. It takes about five minutes
(run C3, 4.7 minutes) and runs the function checks of every release and the
early constraint check of release 1.3 with its capture mode, so none of them
is left to `make signoff` alone.

## Documents

- `doc/specification.rst`: the specification, with its clocking, resets,
  window rules, floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/flow.rst`: the flow, its technology set-up and margins, and how to
  measure the correlation figures on a new block.
- `doc/release_notes.rst`: what releases 1.0 to 1.3 hold, their sign-off
  runs, the open items, the views' checksums and the known limits.
- `eco/`: the RTL and bench patches of releases 1.1 and 1.2, a folder each
  (release 1.3 changes no RTL).
- `runs/`: the run table and a record of each run that decided something.
