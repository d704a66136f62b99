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

The picture is the routed block of run W2 below, drawn by
`scripts/routed_picture.tcl` (supply nets and fill hidden). The two SRAM bands
(retry buffer south, reorder buffer north) face each other across their
channels, and the logic fills the region between them.

## Targets and results

Figures are from the whole sign-off run W2 of the layout at commit `639745e`
(see `runs/signoff_whole_run.rst`), unless the row names another run.

| Target | Measured | Status |
|---|---|---|
| Core clock 8.70 ns, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | setup slack +0.981 ns (func, slow) | met |
| Register clock 17.40 ns (core divided by two), scan shift 40 ns | setup +16.57 ns in shift at slow; crossings are timed paths | met |
| Hold at the fast corner, 50 ps uncertainty | hold slack +0.064 ns (func, fast) | met |
| Port budgets: PHY 3.5 ns, host 4.35 ns, AXI4-Lite 7.8 ns, others 50% | sign-off `sdc` and `slack` pass | met |
| Modes func and shift, full scan, clock gating | both modes timed at three corners; 3,482 scan flops in 8 chains, 32 clock gates | met |
| Outline 1.6:1, PHY west, host east, AXI4-Lite north | die 2233.44 x 1394.82 um, ratio 1.6012; floorplan check passes | met |
| 54% starting utilization | 53.6% at the floorplan, 55.9% placed | met |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | sign-off `routing` passes | met |
| Static IR drop 2% per rail | 0.037% (0.45 mV), fed at the TopMetal2 pins | met |
| DRC and LVS | 0 DRC markers (density not checked), LVS passes | met |
| Throughput: one subframe per 34 cycles each way | tx 34.0, rx 33.98 cycles per subframe (bench, `test=workload`) | met |
| New subframe host to PHY in at most 6 cycles | at most 5 cycles over all runs | met |
| Block ack at most 10 cycles after the last received beat | 5 cycles over all runs | met |
| About 31,000 cells | 19,395 synthesized at `WINDOW` = 64 (run S1) | below the estimate, see `runs/first_synthesis.rst` |
| Pre-route per-layer R and C within 10% of OpenRCX | see `runs/correlation.rst` | open |
| Setup slack of the 500 worst endpoints within 0.26 ns of sign-off, from the clock tree on | clock tree 0.709 ns and global route 1.096 ns off; routed 0.074 ns | open |

## What is closed and what is open

The block is **not signed off**: the whole sign-off run W2 ended in SIGNOFF FAIL
on three items, and the project's own scripts have open items. Every open item
stands in `signoff/pending` with its figure.

Open:

- Gate-level simulation of `test=axi` from one random start (a bench
  tolerance on the timeout counter; `signoff/pending`).
- The two correlation targets at the clock-tree and global-route
  checkpoints, where the wire estimate is 1.24 and 1.53 times the extracted
  capacitance.
- Four mutant survivors, which pass the bar but still need better tests.

Closed: bench, coverage (97.5% of lines, 95.3% of branches), mutants (93% and
90%), equivalence and RTL checks, crossings, timing in both modes at every
corner, electrical rules, power (32.4 mW on the workload), IR drop, routing,
antennas, DRC and LVS.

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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | everything from a clean checkout, the whole sign-off run and the project's own scripts |
| `make model` | the two Murphi models of the window protocol (outside CI) |

CI runs `bash .ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: the specification, with its clocking, resets,
  window rules, floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `doc/flow.rst`: the flow, its technology set-up and margins.
- `runs/`: the run table and a record of each run that decided something.
