Sign-off for release 1.4
========================

The release run of release 1.4 is ``make signoff`` in a fresh clone of the
release commit, with nothing built before it. It rebuilds release 1.0 and
the ECOs of releases 1.1 to 1.4 from the committed files, fills releases
1.3 and 1.4, runs the sign-off command on each of the five, the timing with
fill on releases 1.3 and 1.4, and the project's scripts on each layout.

Release run W15
---------------

Run W15 is the release run of release 1.4 on the release commit ``c864212``.
It took 148.7 minutes on eight threads. All five layouts came out byte for
byte: releases 1.0 to 1.3 at the checksums of their release notes (GDS
``6ea2e2db…``, ``75cb8281…``, ``e0f7f581…`` and the filled ``227e05ea…``),
and release 1.4 equal to the build of X12 (filled GDS ``d6b694be…``, netlist
``1f5cf3a9…``), with every hand-off view of release 1.4 as its release notes
list. Sign-off passed on releases 1.0 to 1.3 with every recorded figure
unchanged::

    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_3: 31 passed; not applicable: rebuilt, levels, faults

On release 1.4 it failed four checks on one cause::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco_1_4/synth/cheddar_mac.v
    FAIL  record       18 of 19 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL cheddar_mac_eco_1_4 (not signed off): 27 passed; failed: gatesim, size, equiv, record

A metal-only release builds no cones, so nothing in ``make eco-1.4`` asked
for the patched RTL's synthesized netlist, which sign-off takes as the
reference of its equivalence and gate simulation. Releases 1.1 to 1.3 build
it on the way to their cones. Commit ``2da7b84`` names the netlist among
each release's ``eco`` prerequisites and changes nothing else. Every other
check passed, frozen with ``base_layers``, goals, DRC with the density rules
and LVS among them.

The project's scripts passed on every layout but the pending clock tree,
which failed on all five (release 1.4: core_clk 0.209 ns and 2.009 ns,
reg_clk 1.938 ns). On release 1.4 the timing with fill, both correlation
figures, the scan chains with chain 1 at 481 and their shift, the reset
outputs, the read-back of the views, the TopMetal2 check, the masks and the
chip's fill passed, and each broken twin failed as it must::

    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill
    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    SCAN CHAINS PASS: 3517 flops on 8 chains, 21 spare flops with a tied clock left out
    SCAN SHIFT PASS: 8 chains shifted through
    MASK CHANGES PASS: only Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 changed
    FILL CHIP PASS: 86818 chip fill shapes around the block, none over it
    ACK inside our open frame: 1.0 to 1.3 send the freed retransmission, 1.4 passes

``make check-eco-ack-frees-unsent`` failed on 1.0 and 1.1 and passed on 1.2,
as before.

Run W15b
--------

Run W15b completes W15 for release 1.4 on the same build: in W15's clone,
after pulling ``2da7b84``, ``make eco-synth-1.4`` and
``signoff run signoff/cheddar_mac_eco_1_4.toml`` (into its own folder)::

    PASS  frozen       10 of 10 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  lvs          10 of 10 items passed, 558 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cheddar_mac_eco_1_4: 31 passed; not applicable: rebuilt, levels, faults

So every release signed off on the committed files, but no single clean
run of ``2da7b84`` built and signed all five. That commit also kept design
review I7 open; the fix and the release run W16 below followed.

Release run W16
---------------

Run W16 is the release run of release 1.4 after the fix of design review
I7, on the release commit ``d701ead``: ``make signoff`` in a fresh clone
with an empty HOME. It took 148.3 minutes on eight threads. All five layouts came out byte for byte at
the checksums of their release notes: releases 1.0 to 1.3 as before (GDS
``6ea2e2db…``, ``75cb8281…``, ``e0f7f581…`` and the filled ``227e05ea…``),
and release 1.4 equal to the build of X13 (filled GDS ``8538a892…``,
netlist ``b3b0876b…``). Sign-off passed on all five with every recorded
figure unchanged::

    SIGNOFF PASS cheddar_mac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cheddar_mac_eco_1_4: 31 passed; not applicable: rebuilt, levels, faults

Setup and hold of the five: +0.375/+0.040, +0.247/+0.054, +0.219/+0.055,
+0.215/+0.055 and +0.210/+0.055 ns; release 1.4 has 0 cells added,
removed, resized or moved and 72 nets rerouted against its bound of 236.

The project's scripts passed on every layout but the pending clock tree,
which failed on all five as in W15 (release 1.4: core_clk 0.209 ns and
2.009 ns, reg_clk 1.938 ns), so ``make signoff`` ended with an error on that
check alone. On release 1.4 the timing with fill (+0.204 and +0.067 ns with
fill, as FC5), both correlation figures (0.176 ns), the scan chains with
chain 1 at 482 and their shift, the reset outputs, the read-back of the
views, the TopMetal2 check, the masks (the same counts as F11) and the
chip's fill passed, and each broken twin failed as it must::

    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill
    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints
    SCAN CHAINS PASS: 3518 flops on 8 chains, 20 spare flops with a tied clock left out
    SCAN SHIFT PASS: 8 chains shifted through
    MASK CHANGES PASS: only Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 changed
    FILL CHIP PASS: 86818 chip fill shapes around the block, none over it
    ACK inside our open frame: 1.0 to 1.3 send the freed retransmission, 1.4 passes
    frame left open after a drop: the first 1.4 fix leaves it open, 1.4 ends it with the close beat

``make check-eco-ack-frees-unsent`` failed on 1.0 and 1.1 and passed on 1.2,
as before. So every release signs off in one clean run of the release
commit; the clock-tree check stays open in ``signoff/pending``.

