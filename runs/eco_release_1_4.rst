ECO of release 1.4
==================

Release 1.4 fixes design review row G9 as a metal-only ECO on release 1.3's
final database, ``build/eco_1_3/layout/8_eco.odb``, with release 1.3's spare
cells (*Cheddar-MAC specification*, sections "Release 1.4" and "ECO of
release 1.4"). The stage is the ECO stage of every release in its metal-only
mode (*Cheddar-MAC flow*, section "ECO stage"). The figures below are from
run M3 (the stage at eight threads), the fill run F10 on it, the whole
sign-off X12 (``signoff run signoff/cheddar_mac_eco_1_4.toml --record``) and
``make eco-fill-checks-1.4`` (run FC4) and ``make eco-checks-1.4`` on the
same build, of commit ``6327672``. That first form left a frame open in one
case (design review I7); the fix and its figures (runs M4, M5, F11, S15,
X13, FC5) are in the section "The frame's own end" below.

The first plan
--------------

The first plan dropped a taken retransmission with the abort whenever an
ACK applied while it was loaded or its header waited in the data path
register, on nine spares of ``mac_tx_mux``'s group. Its trial stage (M1,
three threads) and its stage at eight threads (M2) routed without a
violation, and the project's equivalence tool proved M1's netlist equal to
the patched RTL. Two runs then showed it wrong.

* The bench's new run ``ack_in_open_frame``, in sign-off X10 on M2's layout,
  failed with the PHY model that keeps ``phy_tx_ready``::

    BENCH FAIL: cycle 29632: seq 301 beat 31 data 5a3c112f12f8000f, expected bfb625cf7b339bad,
    after: open frame after a retransmission, phy 1, ACK 0 at offset -2: R + 4 -4 edges from
    the header's entry, -5 from its acceptance, held back

  The header of retransmission 303 came where the last beat of
  retransmission 301 was due. The retry buffer reads idle once it has issued
  the last read of a retransmission, so 303 was taken while up to seven beats
  of 301 were still in flight or queued, and the abort of 303 emptied the
  queue with 301's last beat in it. The drop is now made at once only while
  no retransmission streams, and otherwise owed on a spare flop
  (``drop_owed``) until the earlier retransmission's last beat has loaded.
* X10's frozen check failed on every changed wire: the configuration listed
  Metal1 to Metal5 under ``layers``, which sign-off reads as the layers to
  hold. It now lists the top metals and their vias.

The owed drop needed a second multiplexer, a flop and a reset, fourteen
spares in all (M3). Sign-off's equivalence of M3's netlist then found two
registers different, ``u_tx_mux.retx_loaded`` and
``u_retry_buffer.reading``: release 1.3's gates give a read's start priority
over the abort, which was free while the old abort could never meet a start,
and the new abort meets one in unreachable states. The patched RTL now lists
the start first, and ``equiv`` and ``rtl`` pass.

The stage
---------

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 15 15

   * - Run
     - What it did
     - Nets
     - Setup (ns)
     - Hold (ns)
   * - M3
     - Rewires 14 spares from their tie nets (13 of ``mac_tx_mux``'s group,
       a ``mux2`` of ``mac_tx_window``'s), routes the 35 nets whose pins
       changed, no repair; 6 router violations in the first pass, 0 after
       the second, 0 antenna violations
     - 35 changed, 21 old wires taken up
     - +0.081 (the stage's own timing)
     - +0.040, capture +0.040

The 39 nets whose pins or wires differ from release 1.3's DEF are the 14
new ones (``eco_1_4_*``), the 11 existing nets that gained or lost a pin
(``_06171_`` not peeked, ``_06175_`` the abort, ``u_tx_window.ack_apply``,
``u_tx_mux.m_header``, ``m_valid``, ``retx_loaded``, ``source[1]``,
``state[1]``, the core reset ``net3304``, the scan enable ``net4530`` and
the clock leaf ``clknet_leaf_51__00515_``), 11 tie nets of the two groups
(ten of them lost inputs, one was only moved aside), and three signal nets
that the router moved aside (``_05681_``, ``_06246_`` and
``u_tx_mux.held_data[25]``); sign-off counts the same 39 as rerouted. The spares used and their distances are in the
specification's table (section "The cells").

The stage takes about two minutes on eight threads. The checkpoint
``8_eco_grt1`` times the 35 nets on the global route's estimate and the
others on release 1.3's extraction.

Fill
----

The fill stage of a metal-only release runs the generator's metal step on
Metal1 to Metal5 and takes release 1.3's Activ, GatPoly, TopMetal1 and
TopMetal2 fill as it is. A first fill on M1's trial layout (F7) ran every
step and changed 83 TopMetal1 fill shapes, because new critical nets on
Metal5 had brought their keep-out onto TopMetal1. A fill on M3 that kept
fill off release 1.3's critical nets and all of 1.4's (F9) met every mask
rule but changed 5,517 Metal4 fill shapes, many far from the patch, around
nets whose slack the patch had moved. F10 keeps release 1.3's 4,116 nets and
adds only the 6 of 1.4's list whose pins or wires changed.

F10's masks against release 1.3 (``make check-eco-masks-1.4``)::

    8 Metal1 211 44 1 changed
    10 Metal2 1170 487 1 changed
    19 Via1 105 0 1 changed
    29 Via2 236 0 1 changed
    30 Metal3 1145 510 1 changed
    49 Via3 107 0 1 changed
    50 Metal4 1168 898 1 changed
    66 Via4 51 0 1 changed
    67 Metal5 418 317 1 changed
    # fill reach Metal4: 685 changed fill shapes, all within 5 um of a changed wire on the layer or the metal beside
    MASK CHANGES PASS: only Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 changed

(shapes changed, of them fill; the reach lines count merged polygons). Every
other mask, the device and top-metal fill included, is release 1.3's. The
densities are release 1.3's within 0.2 points (whole die / lowest 800 um
window, %): Metal2 38.8/27.2, Metal3 39.0/29.4, Metal4 44.5/33.3, Metal5
48.8/39.1, the rest unchanged (the density table of the final layout, after
the fix of I7; an earlier note gave 48.9/39.2 for Metal5 from the first
form's fill). The mask check fails as it must on release
1.3 against 1.2 (``make check-eco-masks-broken-1.4``: Activ, GatPoly, Cont,
pSD, NWell and the top metals changed).

Timing with fill
----------------

``make eco-fill-checks-1.4`` (FC4) extracts the filled layout with the fill
as a grounded net and times it with sign-off's constraints::

    mode     corner     setup    filled     cost      hold    filled     cost
    func     slow     +0.2114   +0.2048  -0.0067   +0.2377   +0.2857  +0.0480
    func     fast     +2.7546   +2.7498  -0.0048   +0.0552   +0.0666  +0.0114
    shift    fast    +18.3405  +18.3354  -0.0051   +0.0555   +0.0667  +0.0112
    capture  fast    +18.3405  +18.3354  -0.0051   +0.0555   +0.0667  +0.0112
    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill

This excerpt of FC4 leaves out the rows of shift and capture at the slow
corner, and FC4's table was not kept, so they cannot be given. The whole
table of FC5, the timing with fill of the final form (X13's build), is::

    mode     corner     setup    filled     cost      hold    filled     cost
    func     slow     +0.2104   +0.2041  -0.0062   +0.2375   +0.2858  +0.0484
    func     fast     +2.7546   +2.7498  -0.0048   +0.0551   +0.0666  +0.0115
    shift    slow    +16.0727  +16.0632  -0.0094   +0.2379   +0.2862  +0.0483
    shift    fast    +18.3404  +18.3353  -0.0052   +0.0554   +0.0667  +0.0113
    capture  slow    +16.0727  +16.0632  -0.0094   +0.2379   +0.2862  +0.0483
    capture  fast    +18.3404  +18.3353  -0.0052   +0.0554   +0.0667  +0.0113

The unfilled figures equal sign-off's to the picosecond. Fill adds 5.18% of
the wire capacitance (release 1.3: 5.21%). Layer RC with the fill and the
table's fill part passes (C within 5.5%), and the fill part measured on this
layout is the table's within 0.3 points on every layer, so the RC table and
the stage margins hold as derived for release 1.3.

Sign-off
--------

X12 gave SIGNOFF PASS with 30 checks (``record`` not applicable, since the
run wrote it)::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        13 of 13 items passed
    SIGNOFF PASS cheddar_mac_eco_1_4: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen figures: 0 cells added, removed, resized or moved, 39 nets
rerouted (bound 140). ``make eco-checks-1.4`` on the same build passed every
project check but the pending clock tree: the scan chains (3,517 flops, chain
1 now 481 with ``drop_owed`` between ``u_tx_mux.state[1]`` and
``state[2]``) and the shift simulation through all eight, the reset outputs
on RTL and netlist, clock slew, TopMetal2 on the filled GDS, utilization,
layer RC (R within 0.9%, C within 5.5%), the read-back of the hand-off
views, and the checkpoint slack correlation against the timing with fill::

    8_eco_grt1   500    500   -0.021   -0.176     0      0  pass
    8_eco        500    500   -0.027   -0.176     0      0  pass
    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints

At the fast corner ``drop_owed`` has 0.356 ns of hold slack at its data
input, 0.221 ns at its scan input and 0.208 ns at the scan input of
``state[2]`` behind it, in func, shift and capture alike. The clock tree
reads core_clk 2.009 ns and 0.209 ns, reg_clk 1.938 ns at
the slow corner (pending since release 1.0). ``make check-fill-chip-1.4``
passes (86,818 chip fill shapes around the block, none over it) and its
broken twin fails as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (X9, FC3)
     - Release 1.4 (X12, FC4)
   * - Setup, func slow
     - +0.215 ns; +0.208 ns with fill
     - +0.211 ns; +0.205 ns with fill
   * - Hold, func fast
     - +0.055 ns; +0.067 ns with fill
     - +0.055 ns; +0.067 ns with fill
   * - Cell area
     - 446,584 um²
     - 446,584 um², the same cells
   * - Registers, longest chain
     - 3,516, 481
     - 3,517, 481
   * - Power on the workload
     - 31.48 mW
     - 31.49 mW
   * - IR drop
     - 0.031%
     - 0.032% (0.39 mV)
   * - Wire length
     - 1,971,220 um
     - 1,974,329 um
   * - Densities, lowest window (Metal2)
     - 27.4%
     - 27.2%

The review
----------

The review of the final plan reproduced row I1 on the first form (60 of
1,200 runs with a stalling PHY) and found it gone with the owed drop. It
found one new fault, design review I7: with an ACK that frees every number
and an idle host, a drop after the CRC beat ahead went without end leaves
the frame open without bound (10 to 20 of 1,200 runs per PHY behaviour). The
bench did not see it, since its runs always offered one more host subframe.

The frame's own end (runs M4, M5, X13)
--------------------------------------

The mux now ends such a frame with the close beat (specification, "The
fix"), with eleven more spares: ``end_part``, ``pending_n``, ``pending``,
``stop``, ``accepted_n``, ``closing_n``, ``closing_next``, the scan flop
``closing`` behind ``drop_owed`` on chain 1, ``data_end`` and the two
multiplexers of the host stop. The drop's fourteen cells kept their spares.

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 15 15

   * - Run
     - What it did
     - Nets
     - Setup (ns)
     - Hold (ns)
   * - M4
     - Rewires 25 spares, routes the 59 nets whose pins changed, no repair;
       sign-off's equivalence, rtl and frozen pass, but ``electrical``
       fails: ``closing_next`` took both B pins of its A221OI on the core
       reset ``net3304``, which then drove nine loads against Liberty's 8
     - 59 changed, 34 old wires taken up
     - +0.080 (the stage's timing)
     - +0.040
   * - M5
     - As M4, with ``closing_next``'s reset on its C1 pin from ``net4383``
       (which lost two loads to ``stop``), the B pins left on their tie
       net; 29 router violations in the first pass, 0 after the second, 0
       antenna violations
     - 59 changed
     - +0.080
     - +0.040, capture +0.040

A sign-off of M5 with every check but the bench's (``--only``, run S15)
passed all 23 checks it ran; its goals failed only on the throughput and
latency figures that come from the bench. The 72 nets whose pins or wires
differ from release 1.3's DEF are the 25 new ones, 21 existing nets that
gained or lost a pin (``_01323_``, ``_01993_``, ``_01994_``, ``_01997_``,
``_02454_``, ``_04946_``, ``_06171_``, ``_06175_``, ``_16314_``, the clock
leaf, ``net3304``, ``net4383``, ``net4530``, ``data_end_accepted``,
``end_accepted``, ``m_header``, ``m_valid``, ``retx_loaded``,
``source[1]``, ``state[1]``, ``ack_apply``), 14 tie nets (13 lost inputs)
and 12 signal nets that the router moved aside.

The bench (``eco/1.4/bench.patch``, written from the specification apart
from the RTL) now accepts the close beat only right after a CRC beat of a frame
that the PHY delivered into, requires the next beat after a CRC beat sent
without end within 16 cycles of the later of R + 4 and that beat's
acceptance, checks rule 7 after a close beat, and no longer offers a
further host subframe after each case. ``make check-eco-open-frame-ends``
runs ``ack_in_open_frame`` on the first form, where it fails as it must::

    BENCH FAIL: cycle 160230: data frame not ended within 16 cycles: nothing presented after
    the CRC beat accepted at edge 160213 (R + 4 at edge 160213)

and passes on release 1.4. The close beat came 2 cycles after R + 4 with a
ready PHY and at most 2 cycles after the previous beat's acceptance with the
others. Coverage of the patched units is 784 of 786 lines and 366 of 372
branches; every mutant of sign-off's draw was caught, and of ten hand-made
mutants of the close logic eight were caught and two are terms redundant in
every reachable state.

Verilator, which sign-off's bench check uses, inlines each task at every
call, and the bench's 75 calls of its case task made one generated file
39.5 MB long: the bench check took 218 s in CI run C8 against 20 s for
release 1.3, and CI 11.7 min. The run now builds a queue of
its cases in the same order and runs them through one call (B16): the file
is 6.56 MB, the bench check 23 s, every run's log the same but for its
statistics, and CI takes 6.1 min again (C9).

A second review of the change (design review rows I10 to I12) found no
functional fault; it corrected the scan load length in the documents (482),
the wording on numbers queued at the close, and two timing figures.

Before and after, on the final form:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First form (X12, FC4)
     - Final form (X13, FC5)
   * - Setup, func slow
     - +0.211 ns; +0.205 ns with fill
     - +0.210 ns; +0.204 ns with fill
   * - Hold, func fast
     - +0.055 ns; +0.067 ns with fill
     - +0.055 ns; +0.067 ns with fill
   * - Spares used, nets rerouted
     - 14, 39 (bound 140)
     - 25, 72 (bound 236)
   * - Registers, longest chain
     - 3,517, 481
     - 3,518, 482
   * - Fill's cost on the 500 worst endpoints
     - at most 0.124 ns
     - at most 0.133 ns
   * - Changed shapes, Metal1 to Metal5
     - 211, 1,170, 1,145, 1,168, 418
     - 297, 1,589, 1,539, 1,687, 1,270
   * - Power, IR drop
     - 31.49 mW, 0.032%
     - 31.49 mW, 0.032%

Release run W16 on ``d701ead`` then rebuilt all five releases byte for byte
and signed off each (*Sign-off for release 1.4*).

**The 'tool:' row, tried again (FP4).** FP2's ``--only parasitics`` run on
the DEF with 20,000 fill squares, repeated on signoff 1.6d: the three SPEFs
equal FP3's but for the date, so the row ``fill_parasitics`` stays.

Not checked
-----------

The bench reaches the drop in each cycle that the plan names, with both PHY
models (see the bench's own document, *Cheddar-MAC top testbench*). A core reset in the
cycle of the drop is worked by reasoning only: the owed flop has a
synchronous reset on its data input like every other register.
