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

Release 1.0 was handed to chip integration, and releases 1.1 to 1.4 are ECOs
on the database of the one before: 1.1 adds a register, 1.2 fixes the
window's sent entries (design review L2), 1.3 is the tape-out database with
spare cells, capture timing, decaps and metal fill, and 1.4 fixes design
review G9 in metal alone. Release 2.0 is the 125 MHz speed grade: release
1.4's RTL built into a new tape-out database in one pass of the flow, in
release 1.4's outline and pins, so that it takes release 1.4's place on the
chip. At 125 MHz a subframe every 34 cycles is 7.5 Gb/s each way. Release
2.1 mends three faults of the RTL that releases 1.0 to 2.0 share (a fresh
receiver that answers after a failed subframe, an aggregate of WINDOW + 1
subframes, a marked subframe lost behind a header one ahead) in a new
tape-out database of the 125 MHz grade, in the same outline and pins.
Release 2.2 mends a fourth that releases 1.0 to 2.1 share (a marked
subframe whose release the host holds back, lost to the resync of a header
one ahead) by changing the receive rule for a resync, in another new
database in that outline and pins.

![Release 2.2's routed layout](doc/images/cheddar_mac_2_2.png)

Release 2.2's routed layout without its fill, drawn by
`scripts/routed_picture.tcl` from run R11, the build that sign-off X21 signed: the retry buffer's
SRAMs south, the reorder buffer's north, the logic between them.

## Targets and results

Release 1.4's figures are from its whole sign-off X13 on the build of
`d4120a1`, its timing with fill FC5 and its release run W16 on `d701ead`.
Release 2.1's are from its whole sign-off X18 (`signoff run
signoff/cheddar_mac_2_1.toml --record`) on run R7, the build of `4b38cea`,
its timing with fill FC9 (`make fill-checks-2.1`) and `make checks-2.1` on
the same build (run record *Release 2.1*). Release 2.2's are from its whole
sign-off X21 (`signoff run signoff/cheddar_mac_2_2.toml --record`) on run
R11, the build of `4208d6d`, and from the timing with fill FC10 and `make
checks-2.2` on R12, a rebuild of `1382c56` equal to R11 byte for byte, and
from its release run W19 on `1382c56`, which gave the same figures (run
record *Release 2.2*). Figures "with fill" are the project's own extraction and timing of
the filled layout, which stand in because sign-off's extraction leaves fill
out. The figures of releases 1.0 to 1.3 and 2.0 are in the release notes.

| Target | Release 1.4 (115 MHz) | Release 2.1 (125 MHz) | Release 2.2 (125 MHz) | Status |
|---|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns setup uncertainty | 8.70 ns: setup +0.210 ns, +0.204 ns with fill | 8.00 ns: setup +0.400 ns, +0.411 ns with fill | 8.00 ns: setup +0.298 ns, +0.313 ns with fill | met |
| Register clock (core / 2), scan shift and capture 40 ns | 17.40 ns; shift and capture setup +16.07 ns | 16.00 ns; shift and capture setup +16.58 ns | 16.00 ns; shift and capture setup +16.85 ns | met |
| Hold at the fast corner, 50 ps uncertainty | +0.055 ns; +0.067 ns with fill | +0.016 ns (scan shift, `axi_araddr[10]`); +0.030 ns on the crossings with the chip's 0.18 ns of skew; +0.010 ns with fill | +0.047 ns (`host_tx_data[10]`); +0.052 ns on the crossings with the chip's skew; +0.038 ns with fill | met |
| Port budgets: PHY 3.5 ns, host 4.35 ns, AXI4-Lite 7.8 ns, others 50% | sign-off `sdc`, `slack` and `clocks` pass; port skew 0.099 ns | the same; port skew 0.115 ns | the same; port skew 0.104 ns | met |
| Modes func, shift and capture, full scan, clock gating | 3,518 scan flops in 8 chains, longest 482; 33 clock gates | 3,549 scan flops (24 spares) in 8 chains, longest 490, lengths as documented; 33 clock gates | 3,570 scan flops (24 spares) in 8 chains, longest 493, lengths as documented; 33 clock gates | met |
| Outline 1.6:1, PHY west, host east, AXI4-Lite north | die 2233.44 x 1394.82 um, ratio 1.6012 | release 1.4's die, pins and pin order (frozen check) | release 1.4's die, pins and pin order (frozen check) | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | `routing` and TopMetal2 check pass | the same | the same | met |
| Static IR drop 2% per rail | 0.032% | 0.037% | 0.033% | met |
| DRC and LVS, the kit's density rules | filled GDS: 0 markers; LVS passes | the same | the same | met |
| Densities after fill, kit minimum 35% (25% in an 800 um window) | Metal1 to Metal5 38.8 to 48.8%; lowest window 27.2% | Metal1 to Metal5 38.6 to 48.6%, Activ 37.5%; lowest window 27.8% | Metal1 to Metal5 38.1 to 48.5%, Activ 37.5%; lowest window 26.7% | met |
| One subframe per 34 cycles each way | tx 34.0, rx 33.98 | tx 34.0, rx 33.98 | tx 34.0, rx 33.98 | met |
| Latency at most 6 cycles, block ack at most 10 cycles | 5 and 5 | 5 and 5 | 5 and 5 | met |
| Cells | 19,449 synthesized | 19,965 synthesized, 25,799 placed | 20,610 synthesized, 26,745 placed | met |
| Power on the workload | 31.49 mW | 34.83 mW | 35.05 mW | reported |
| Pre-route per-layer R and C within 10% of OpenRCX | R within 0.9%, C within 5.5% | its own set-up: Metal2 to Metal5 R within 1.4%, C within 8.3%, with fill within 8.4%; Metal1 (1.1% of the wire, not judged): the table's C 18.6% above the fit | release 2.1's set-up: Metal2 to Metal5 R within 1.0%, C within 7.6%, with fill within 6.9%; Metal1 (1.2% of the wire, not judged): the table's C 10.2% above the fit | met on 1.4; open on 2.1 and 2.2 for Metal1 |
| Setup slack of the 500 worst endpoints within 0.26 ns of sign-off at each checkpoint from the clock tree on | 0.176 ns | 0.129 ns (pessimistic); placement 0.284 ns against its 0.45 ns margin | 0.138 ns (optimistic, at the tree); placement 0.375 ns against its 0.45 ns margin | met |
| Clock skew 0.15 ns, insertion 1.5 ns, balance 0.15 ns (planning limits of the specification) | core_clk 0.209 and 2.009 ns, reg_clk 1.938 ns | core_clk 0.153 and 1.910 ns, reg_clk 1.932 ns, balance 0.089 ns | core_clk 0.208 and 1.989 ns, reg_clk 1.867 ns, balance 0.025 ns | open, see run record *Clock tree, fifth attempt* |
| Hand-off views read back as the chip reads them | pass | pass | pass | met |
| Release run from a clean checkout | W16 (`make signoff`) on `d701ead`, 148.3 min | W18 (`make signoff-2.1`) on `b022043`, 71.9 min: release 2.1 at X18's checksums, SIGNOFF PASS, the project's scripts pass but the clock tree | W19 (`make signoff-2.2`) on `1382c56`, 78 min: release 2.2 at X21's checksums, SIGNOFF PASS with 31 checks and the record unchanged, the project's scripts pass but the clock tree | met |

## What is closed and what is open

SIGNOFF PASS is the sign-off. Release 2.2's whole sign-off X21 gave SIGNOFF
PASS with 30 checks, its frozen check of release 1.4's outline and pins and
the density rules among them, and wrote its record. Its timing with fill
(FC10, on R12, a rebuild equal to R11 byte for byte) meets setup and hold in
every mode at both corners, both correlation figures hold on every layer
that the layer check judges, and the project's checks pass but the clock
tree. Its release run W19, `make signoff-2.2` in a clean checkout of
`1382c56`, rebuilt release 1.4 and release 2.2 byte for byte as X21 signed
it, gave SIGNOFF PASS with 31 checks and the record unchanged, caught all 30
mutants of the first draw and 19 of 20 of the second on the final bench (the
20th proved equal), and the project's scripts passed but the clock tree (run
record *Release 2.2*). Later commits change documents, run records and the
wording of `signoff/pending` only. `make check-2.2-repairs` shows the fault
of issue 37 on releases 1.0 to 2.1 and none on 2.2, and the protocol model
finds it on the old receive rule and passes the new one with a stale ACK
(`make model`, outside CI). Release 2.1's release run W18 (`make
signoff-2.1` in a clean checkout of `b022043`) and release 2.0's W17 (`make
signoff` in a clean checkout of `573ac96`, all six releases of that time)
gave SIGNOFF PASS (run records *Release 2.1* and *Sign-off for release
2.0*). The whole `make signoff` with all eight releases (about four and a
half hours) was not run.

Open: the clock tree's planning limits are missed on every release, so
`make signoff` and `make signoff-2.2` end with an error on the project's
clock-tree check; release 2.0's fifth attempt with inverter trees cut the
insertion to 1.786 ns but raised the skew, and was not adopted. Sign-off's
extraction leaves fill out (a `tool:` row in `signoff/pending`, tried again
in FP5 to FP9); the project's timing with fill stands in. On releases 2.0
to 2.2 Metal1 carries only about 1% of the routed wire, which the layer RC
check does not judge, and the table's capacitance is 19.1%, 18.6% and
10.2% above OpenRCX's fit there, outside the requirements' 10%. Release 2.2
still clears the scoreboard for a base more than WINDOW past the effective
head, which the peer's own base reaches only after two stale ACKs in a row,
and then loses a held marked subframe as before (release notes, known
limits). Releases 1.0 and 1.1 keep design review L2, 1.0 to 1.3 keep G9,
1.0 to 2.0 keep N1 to N3 and 1.0 to 2.1 keep N4, as errata that the release
notes describe with the other known limits.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, which are
named only in `tools/` (see *Team tools* in `tools/` for their versions and the
step each runs). Open tools (OpenROAD for the wire table and pictures, KLayout for
the GDS merge, the fill and the mask comparison, Rumur for the protocol
models, SymbiYosys for the proofs of mutant survivors) do the rest. The kit is
read at run time from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, and the project's test command: bench, coverage and mutants of each release, the flow through placement with the floorplan check, equivalence of the placed netlist, the early constraint check, the RTL proofs and mutant survivors' proofs, `check-2.1-repairs` and `check-2.2-repairs` |
| `make signoff` | everything from a clean checkout: the eight releases, their sign-off runs, the timing with fill of releases 1.3, 1.4, 2.0, 2.1 and 2.2, and the project's own scripts on each layout (about four and a half hours) |
| `make signoff-2.1` | release 2.1's part of it alone, with release 1.4's database that its frozen check reads |
| `make final` | release 1.0: synthesis to the final database and GDS |
| `make eco`, `make eco-1.2`, `make eco-1.3`, `make eco-1.4` | each later release on the database of the one before, with its GDS (filled from 1.3), picture and hand-off views in `build/eco*/` |
| `make eco-checks-1.4`, `make eco-fill-checks-1.4` | the project's checks and the timing with fill on release 1.4 (after its sign-off); the same targets exist for each release |
| `make check-eco-masks-1.4` | compares 1.4's filled GDS with 1.3's layer by layer and fails if any mask but Metal1 to Metal5 and Via1 to Via4 changed; `check-eco-masks-broken-1.4` requires it to fail on 1.3 against 1.2 |
| `make check-eco-ack-in-open-frame` | runs 1.4's `ack_in_open_frame` on the RTL of each release and requires it to fail on 1.0 to 1.3 and to pass on 1.4; `check-eco-open-frame-ends` requires it to fail on the first form of 1.4's fix (a frame left open, design review I7) and to pass on 1.4; `check-eco-ack-frees-unsent` does the same for L2 |
| `make final-2.0`, `make release-2.0` | release 2.0 in one pass in `build/release_2_0/root`, and with it its fill and views |
| `make fill-checks-2.0`, `make checks-2.0` | release 2.0's timing with fill and the project's checks (after its sign-off) |
| `make final-2.1`, `make release-2.1`, `make fill-checks-2.1`, `make checks-2.1` | the same for release 2.1, in `build/release_2_1/root` |
| `make check-2.1-repairs` | runs each of release 2.1's three fault cases alone on the RTL of releases 1.0 to 2.0, requiring its own fault as the first failure, and the cases run on 2.1, requiring a pass |
| `make final-2.2`, `make release-2.2`, `make fill-checks-2.2`, `make checks-2.2`, `make signoff-2.2` | the same for release 2.2, in `build/release_2_2/root`, and its part of the whole sign-off (with release 1.4's database, which its frozen check reads) |
| `make check-2.2-repairs` | runs release 2.2's case `held_release` alone on the RTL of releases 1.0 to 2.1, requiring it as the first failure, and the cases run on 2.2, requiring a pass |
| `make fill-1.4`, `make check-fill-chip-1.4` | the fill stage, and the chip's fill over the filled block with the no-fill markers |
| `make checks-selftest` | shows that each of the project's checks fails on a bad input |
| `make model` | the Murphi models of the window protocol |

CI runs `bash .ci/run`, which calls `make ci`. It takes about twenty minutes (run C14).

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
- `eco/`: the RTL and bench patches of releases 1.1, 1.2, 1.4, 2.1 and 2.2, and
  1.4's spare plan.
- `runs/`: the run table and a record of each run that decided something.
