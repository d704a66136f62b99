=========================
Cheddar-MAC release notes
=========================

``cheddar_mac`` is the aggregation and retransmission MAC of the link chip,
a hard block on IHP SG13G2 at 115 MHz, handed to chip integration with the
flow that built it. Release 1.1 is an ECO on release 1.0's layout that adds
one register, release 1.2 an ECO on release 1.1's layout that fixes a fault
of the transmit window, release 1.3, the tape-out database, an ECO on
release 1.2's layout that adds spare cells, timing of scan capture and metal
fill, and release 1.4 a metal-only ECO on release 1.3's that fixes design
review G9 with the spares. Release 2.0 is the 125 MHz speed grade, a new
tape-out database in release 1.4's outline and pins, release 2.1 the same
grade with three faults of the RTL mended, and release 2.2 the same grade
with a fourth mended, each in a new database in that outline. All eight
releases are rebuilt by ``make signoff`` from a clean checkout.

Release 2.2
===========

Release 2.2 mends a fault that releases 1.0 to 2.1 share (design review
N4): a marked subframe whose release waits behind one the host holds back is
lost to the resync of a header one ahead. It is release 2.1's speed grade,
125 MHz, with release 2.0's periods, cycle counts, registers and ports, in
a new tape-out database built by release 2.1's flow in release 1.4's
outline and pins, so it takes the place of releases 1.4, 2.0 and 2.1 on the
chip.

Fault mended
------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Case and harm
     - Releases with it
   * - A marked head subframe lost behind a release the host holds back
     - With ``host_rx_ready`` low, a frame of H with base H and H + 1 with
       base H + 1, which a transmitter sends after a stale ACK that freed
       H, marks H, and the resync at H + 1 clears the mark. The host gets
       H − 1 and H + 1, never H, and the peer has freed H
     - 1.0 to 2.1

``make check-2.2-repairs`` runs the case alone on the RTL of every earlier
release and finds the fault first, and passes on release 2.2.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - Receive rule 4b
     - A resync to a base from head up to WINDOW past the effective head
       keeps the marks and skips forward: the marked entries up to the base
       go to the host in order, the others are passed over, one a cycle,
       and the ACKs carry the base as SSN. A base further on or behind head
       clears the scoreboard as before (*Cheddar-MAC specification*,
       section "Receive rules")
   * - RTL
     - ``eco/2.2/rtl.patch`` on release 2.1's RTL: the skip target and the
       skip in ``mac_rx_scoreboard``, the ACK from the effective head with
       its bitmap masked in ``mac_ack_generator`` (section "Release 2.2").
       3,546 registers, 21 more than release 2.1. RX_STATUS still
       shows head
   * - Protocol model
     - Stale ACKs, a base for each subframe and the taken check; the rule
       of releases 1.0 to 2.1 fails it, release 2.2's passes (*Protocol
       models*)
   * - Bench
     - ``eco/2.2/bench.patch``: the reference model and predictor on the new
       rule, and eleven cases in ``test=cases``, still twelve runs
   * - Layout
     - A new database: 26,745 placed cells, 158,264 decaps, fill on
       every layer; the flow, settings, spares, technology set-up and fill
       part are release 2.1's
   * - Scan
     - Chains stitched anew, the longest 493 flops, so a load takes
       493 cycles; the register tree's chain is chain 6
       (*Cheddar-MAC integration notes*, section "Scan and test")

Sign-off
--------

The whole sign-off X21 of release 2.2 (``signoff run
signoff/cheddar_mac_2_2.toml --record``, on run R11) gave SIGNOFF PASS with
30 checks and the record written: setup +0.298 ns (func, slow,
``u_ack_generator.phase[1]`` to ``u_tx_mux.crc_state[20]``) and hold
+0.047 ns (func and shift, fast, ``host_tx_data[10]`` to
``u_tx_aggregator.in_data[10]``; +0.052 ns on the crossings between the
clocks with the chip's 0.18 ns of skew) in func, shift and capture at every
corner, no DRC marker with the density rules on the filled GDS, LVS
passing, 35.05 mW on the workload and 0.033% IR drop, equivalence of the
final netlist with the RTL, the bench at the 125 MHz periods (34.0 and
33.98 cycles per subframe), 99.75% of lines and 98.45% of branches
covered, and the frozen check of release 1.4's outline, pins and pin order.
Its mutant check ran on the bench of that time and left four survivors, so
three cases joined the bench and the fourth is proved to change no output
(``make prove-tx-retry-2.2``); on the final bench the release run W19
catches all 30 mutants of the first draw and 19 of 20 of the second. The
project's timing with fill (``make fill-checks-2.2``, run FC10, on R12, a
rebuild equal to R11 byte for byte) gives setup +0.313 ns and hold
+0.038 ns, every mode met at both corners. The project's checks (``make
checks-2.2``) pass but the clock tree: scan chains, shift and their
documented lengths, reset outputs, clock slew, TopMetal2, utilization, the
layer RC with release 2.1's set-up (Metal2 to Metal5 within 7.6%, 6.9% with
fill), the slack correlation from the clock tree on (largest gap 0.138 ns,
optimistic) and the read-back of the views. The placement checkpoint's gap
is 0.375 ns, inside its 0.45 ns margin. The chip's fill leaves the block
alone with the no-fill markers and covers it without them.

The release commit is ``1382c56``. The release run W19 is ``make
signoff-2.2`` in a clean checkout of it with an empty HOME (78 min on eight
threads): it rebuilt release 1.4's database, which the frozen check reads,
and release 2.2 byte for byte as X21 signed it (DEF ``9b32cd9e…``, filled
GDS ``5e3177cb…``, netlist ``4493f10d…``, every view but the dated SPEFs),
and gave SIGNOFF PASS with 31 checks and every recorded figure unchanged;
the project's scripts passed but the clock tree, ``check-2.2-repairs``
among them. Later commits change only documents, run records and the
wording of the pending list. The whole
``make signoff`` with all eight releases was not run for this release.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Clock tree
     - ``core_clk`` 1.989 ns, skew 0.208 ns, ``reg_clk`` 1.867 ns,
       balance 0.025 ns (slow, func); the limits are 1.5, 0.15 and 0.15 ns
     - As for release 2.0. The skew misses by 58 ps
   * - Timing with fill at sign-off
     - Sign-off's extraction leaves fill out
     - As for releases 1.3 to 2.1 (``tool:`` row, tried again in FP8); the
       project's extraction with fill stands in
   * - Metal1 in the RC table
     - Metal1 carries 1.2% of the routed wire, and the table's C is 10.2%
       above OpenRCX's fit (12.1% with fill)
     - As for release 2.0

View checksums
--------------

SHA-256 of the views that ``make release-2.2`` wrote for the build of X21
(run R11). The SPEF files carry the time of their run and are compared net
by net instead. The LEF has release 1.4's outline, pins and obstructions.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``5e3177cbf1a630f6bb665891154b6ffd6c5112d5c533e906475de8e313b911c0``
   * - ``cheddar_mac.v``
     - ``4493f10d387f62e984abf7c7fd75361c98ce7cd72136e0df52abf6a2c06eabea``
   * - ``cheddar_mac_pg.v``
     - ``15d926b71cb3b182044497c242b48761eccda9c357e4747b2fe3051fb1ff47e8``
   * - ``cheddar_mac.lef``
     - ``087ff70c9469e4c2411114044405a3d36d78cdf4e62ccf00854770e656ae726a``
   * - ``cheddar_mac_slow.lib``
     - ``b8561b33089d799ab88730b0d763002d8c07b4be0b1cb0150b4e99507b1a428b``
   * - ``cheddar_mac_typical.lib``
     - ``d6f16779e6b33d7ce5732cb684d751c23c9b2a5483ad836a48bfb1b1651d72f7``
   * - ``cheddar_mac_fast.lib``
     - ``ff0c1a2563040290ccd696f6188a7ca7a06b56f837be20a2313aacf6a3dda663``
   * - ``cheddar_mac.sdc``
     - ``99f8da11dbb7873f41d3f546a21ca1b9e115224cd70ed2923def673f93c18deb``

The final DEF's is ``9b32cd9e33e3b2ce708fa00822f61cb0da921f5e20a3f62973f28182bc8b0325``.

Known limits
------------

The limits of release 2.1 hold for release 2.2 too, but for the fault it
mends. Besides them:

* A base more than WINDOW past the effective head, or behind head, still
  clears the scoreboard. The peer's own base lies there only after two
  stale ACKs before it sends a frame under the first one's base, and then
  a marked subframe whose release the host holds back is lost as before.
  A base from head up to WINDOW past the effective head that is not the
  peer's (a corrupted header that passes both CRCs) makes the receiver
  pass over numbers that the peer still holds.
* While the receiver skips forward, RX_STATUS shows head, which lags the
  SSN of the ACKs, and subframes numbered head + WINDOW or more are refused
  and sent again.
* Hold inside the block is +0.047 ns at the fast corner, and +0.052 ns on a
  crossing from ``core_clk`` to ``reg_clk`` with the chip's 0.18 ns of
  skew, so the chip must keep that allowance.
* A scan load takes 493 cycles, three more than on release 2.1, and the
  register tree's chain is chain 6 again.

Release 2.1
===========

Release 2.1 mends three faults that releases 1.0 to 2.0 share (design
review N1 to N3). Two of them lose subframes. It is release 2.0's speed
grade, 125 MHz, with release 2.0's periods, cycle counts, registers and
ports, and a new tape-out database built by release 2.0's one-pass flow in
release 1.4's outline and pins, so it takes the place of releases 1.4 and
2.0 on the chip.

Faults mended
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Case and harm
     - Releases with it
   * - A fresh receiver answers a data frame whose only valid DATA header
       failed its CRC
     - After a core reset the ACK carries SSN 0, and a peer whose window
       spans 0 frees subframes that our host never received
     - 1.0 to 2.0
   * - An aggregate of WINDOW + 1 subframes
     - An ACK that frees the subframe whose frame start waits (a stale ACK
       that passes both CRCs) lets WINDOW more follow it in the frame, which
       breaks the interface's bound
     - 1.0 to 2.0
   * - A marked head subframe lost behind a header one ahead
     - A frame of H with base H and H + 1 with base H + 1, which a
       transmitter sends after such a stale ACK, loses H when no release is
       in progress
     - 1.0 to 2.0

``make check-2.1-repairs`` runs each case alone on the RTL of every earlier
release and finds its own fault first, and passes on release 2.1.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL
     - ``eco/2.1/rtl.patch`` on release 2.0's RTL: the fresh receiver's
       answer, the aggregate count in ``mac_tx_mux`` and the release during
       a pending move in ``mac_rx_scoreboard`` (*Cheddar-MAC
       specification*, section "Release 2.1"). 3,525 registers, seven more
       than release 2.0
   * - Bench
     - ``eco/2.1/bench.patch``: six cases in ``test=cases``, three for the
       faults and three for the new logic, still twelve runs
   * - Flow
     - Release 2.1's technology set-up, with Metal4 at 0.1237 fF/um
       (``R21_TRACK_SHARE`` in ``flow/release_2_1.mk``), fill's part of the
       RC table measured on its layout (``flow/tech/fill_rc_2_1.txt``), and
       global route that no longer stops when the router writes no
       congestion report. Settings, spares and pins are release 2.0's
   * - Layout
     - A new database: 25,799 placed cells, 312 spare cells with 24 spare
       flops, 159,748 decaps, fill on every layer
   * - Scan
     - Chains stitched anew, the longest 490 flops, so a load takes 490
       cycles; the register tree's chain is chain 5 (*Cheddar-MAC
       integration notes*, section "Scan and test")

Sign-off
--------

The release commit is ``b022043``. The release run W18 is ``make
signoff-2.1`` in a clean checkout of it with an empty HOME (71.9 min on
eight threads): it rebuilt release 1.4's database, which the frozen check
reads, and release 2.1 byte for byte as X18 below signed it, and gave
SIGNOFF PASS with 31 checks and every recorded figure unchanged; the
project's scripts passed but the clock tree, ``check-2.1-repairs`` among
them. Later commits change only documents and run records. The whole
``make signoff`` with all seven releases was not run for this release.

The whole sign-off X18 of release 2.1 (``signoff run
signoff/cheddar_mac_2_1.toml --record``, on run R7) gave SIGNOFF PASS with
30 checks and the record written: setup +0.400 ns (func, slow,
``u_tx_mux.state[3]`` to ``crc_state[28]``) and hold +0.016 ns (shift,
fast, ``axi_araddr[10]`` to ``u_regs.read_address[10]``; +0.030 ns on the
crossings between the clocks with the chip's 0.18 ns of skew) in func,
shift and capture at every corner, no DRC marker with the density rules on
the filled GDS, LVS passing, 34.83 mW on the workload and 0.037% IR drop,
equivalence of the final netlist with the RTL, the bench at the 125 MHz
periods (34.0 and 33.98 cycles per subframe), 99.7% of lines and 98.4% of
branches covered, 29 of 30 drawn mutants caught and the 30th proved to
change no output (``make prove-scoreboard-pending-2.1``), and the frozen
check of release 1.4's outline, pins and pin order. The project's timing
with fill (``make fill-checks-2.1``, run FC9) gives setup +0.411 ns and hold
+0.010 ns, every mode met at both corners. The project's checks (``make
checks-2.1``) pass but the clock tree: scan chains, shift and their
documented lengths, reset outputs, clock slew, TopMetal2, utilization, the
layer RC with release 2.1's own set-up (Metal2 to Metal5 within 8.3%, 8.4%
with fill), the slack correlation from the clock tree on (largest gap
0.129 ns, pessimistic) and the read-back of the views. The placement
checkpoint's gap is 0.284 ns, inside its 0.45 ns margin. The chip's fill
leaves the block alone with the no-fill markers and covers it without them.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Clock tree
     - ``core_clk`` 1.910 ns, skew 0.153 ns, ``reg_clk`` 1.932 ns,
       balance 0.089 ns (slow, func); the limits are 1.5, 0.15 and 0.15 ns
     - As for release 2.0. The skew now misses by 3 ps as well
   * - Timing with fill at sign-off
     - Sign-off's extraction leaves fill out
     - As for releases 1.3 to 2.0 (``tool:`` row, tried again in FP7); the
       project's extraction with fill stands in
   * - Metal1 in the RC table
     - Metal1 carries 1.1% of the routed wire, and the table's C is 18.6%
       above OpenRCX's fit
     - As for release 2.0
   * - A marked head entry whose release waits behind one in progress
     - A frame of H with base H and H + 1 with base H + 1, while the release
       of H − 1 is held by the host, loses H
     - Receive rule 4b of releases 1.0 to 2.1 requires the resync that
       clears H. The case needs a stale ACK at the peer and back-pressure
       (design review N4). Release 2.2 mends it

View checksums
--------------

SHA-256 of the views that ``make release-2.1`` wrote for the build of X18.
The SPEF files carry the time of their run and are compared net by net
instead. The LEF has release 1.4's outline, pins and obstructions, and
differs from it and from release 2.0's only in the pins' antenna areas.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``2232579c7af3b86f7f3eb924c41db75c86675a3e79e11b85d35f45414a1b72f7``
   * - ``cheddar_mac.v``
     - ``31bc9cda8a440701641bb9df40ada329fe6b51b0987a7d1811080711aa2a0580``
   * - ``cheddar_mac_pg.v``
     - ``1c55bdc264f4f8c5f910bb0869a281f78441bdae4a37e41e637d242176b79248``
   * - ``cheddar_mac.lef``
     - ``48ee423f11e1fc63760fe2f8c88317b080e7550cb14933b550692374e1c8a117``
   * - ``cheddar_mac_slow.lib``
     - ``3703e610d8c11d717371a7b59fb7c0ac538d5a6b71d283d1ecd9b138acfa5334``
   * - ``cheddar_mac_typical.lib``
     - ``a1280bc5684c05ee38df083cb1b63bfd3de06db2a7265ce38886042ad526a720``
   * - ``cheddar_mac_fast.lib``
     - ``e9a91d01a05de2057853cc0ac5fa020434093e83acb166ce41a325b7fb86316d``
   * - ``cheddar_mac.sdc``
     - ``dd72e6b820aa2fa7a650e3adb5843dabdd09e271c6776c5947d9f88bd39cabb4``

Known limits
------------

The limits of release 2.0 hold for release 2.1 too, but for the three
faults it mends. Besides them:

* Hold inside the block is +0.016 ns at the fast corner in shift, and
  +0.030 ns on a crossing from ``core_clk`` to ``reg_clk`` that carries the
  chip's 0.18 ns of skew, so the chip must keep that allowance.
* A scan load takes 490 cycles, one more than on release 2.0, and the
  register tree's chain is chain 5.
* An aggregate that reaches WINDOW subframes ends there even when the host
  has more to send, so the next subframe waits for the peer's ACK or the
  ack timer. With an honest PHY and peer the window holds the aggregate to
  WINDOW already, so this happens only after a stale ACK.

Release 2.0
===========

Release 2.0 runs the core clock at 8.00 ns (125 MHz) and the register clock
at 16.00 ns. Its logic, ports, registers and cycle counts are release 1.4's,
so one subframe every 34 cycles each way is now 7.5 Gb/s, and the die, the
pins and their order are release 1.4's, so it takes release 1.4's place on
the chip. Its layout is new and was built in one pass of the flow, with its
own base masks, spares, decaps and fill (*Cheddar-MAC specification*,
section "Release 2.0").

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL and bench
     - None. Release 1.4's RTL and its locked bench, which runs at the 125
       MHz periods
   * - Constraints
     - ``constraints/cheddar_mac_func_125mhz.sdc``: 8.00 ns, half-period
       budgets of 4.00 ns for the resets and scan ports, the neighbours' port
       delays as before, and 0.18 ns of chip skew on the crossings between
       the two clocks (design review K1). Shift and capture as before
   * - Layout
     - A new database in release 1.4's outline, with release 1.4's pins
       (``flow/pins_1_4.txt``) and SRAM places, 25,925 placed cells, 312
       spare cells with 24 spare flops on the scan chains, 159,943 decaps
       and fill on every layer
   * - Scan
     - Chains stitched anew, the longest 489 flops, so a load takes 489
       cycles (*Cheddar-MAC integration notes*, section "Scan and test")
   * - Flow
     - Placement repairs setup to a margin of 0.45 ns with clock gates
       clocked early, global route repairs only when short of its margin, a
       repair stage on the routed extraction, the one-pass tape-out settings
       (``flow/settings_2_0.tcl``), the fill stage as one script
       (``flow/fill.py``), fill's part of the RC table for release 2.0
       (``flow/tech/fill_rc_2_0.txt``), and release 2.0's sign-off
       configuration (``signoff/cheddar_mac_2_0.toml``)

For software, every time that the block counts in cycles is shorter by 8.00
/ 8.70: the ACK timeout's reset value is 4.10 us and its floor 512 ns, and a
subframe counter wraps after 19.5 minutes at full rate.

Sign-off
--------

The release commit is ``573ac96``. The release run W17 is ``make signoff``
in a clean checkout of it with an empty HOME (192.3 min on eight threads):
it rebuilt releases 1.0 to 1.4 at their checksums and release 2.0 byte for
byte as X16 below signed it, and gave SIGNOFF PASS on all six with every
recorded figure unchanged; the project's scripts passed on all six but the
clock tree (run record *Sign-off for release 2.0*). Later commits change
only the placement correlation's target (run W17b), the wording of the fill
row in ``signoff/pending``, run records and documents.

The whole sign-off X16 of release 2.0 (``signoff run
signoff/cheddar_mac_2_0.toml --record``, on the build of run R3) gave
SIGNOFF PASS with 30 checks and the record written: setup +0.478 ns and hold +0.012 ns in func,
shift and capture at every corner, the crossings between the clocks
included with the chip's 0.18 ns of skew, no DRC marker with the density
rules on the filled GDS, LVS passing, 34.89 mW on the workload at 125 MHz
(release 1.4: 31.49 mW at 115 MHz) and 0.030% IR drop, equivalence of the
final netlist with the RTL, the bench at the 125 MHz periods (34.0 and 33.98
cycles per subframe, latency 5 of 6 and turnaround 5 of 10 cycles), 99.7% of
lines and 98.4% of branches covered, every drawn mutant caught, and the
frozen check of release 1.4's outline, pins and pin order. The project's
timing with fill (``make fill-checks-2.0``, run FC7) gives setup +0.461 ns
and hold +0.014 ns, every mode met at both corners. The project's checks
(``make checks-2.0``) pass but the clock tree: scan chains, shift and their
documented lengths, reset outputs, clock slew, TopMetal2, utilization, the
layer RC (Metal2 to Metal5 within 6.1%; Metal1 not judged, see the open
items), the slack correlation from the clock tree on (largest gap 0.108 ns,
pessimistic) and the read-back of the views. The placement checkpoint's gap
is 0.159 ns against the timing with fill (``make place-correlation-2.0``),
inside its 0.45 ns margin. A build from a clean checkout (run B17) and the
release run W17 gave the signed layout and views byte for byte.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Clock-tree insertion delay, a fifth attempt made
     - ``core_clk`` 2.081 ns, skew 0.126 ns, ``reg_clk`` 2.107 ns, balance
       0.050 ns (slow, func); the limits are 1.5, 0.15 and 0.15 ns
     - The port, the root mux and a clock gate take about 0.8 ns before
       the 2.2 mm trip to the registers. The inverter trees of the fifth
       attempt (``CTS_TREE=inverter``) reach 1.786 ns but with 0.199 ns of
       skew, so the tree builder's trees stay (*Clock tree, fifth attempt*)
   * - Timing with fill at sign-off
     - Sign-off's extraction leaves fill out
     - As for releases 1.3 and 1.4 (``tool:`` row, tried again in FP5 and
       FP6); the project's extraction with fill stands in
   * - Metal1 in the RC table
     - Metal1 carries 1.0% of the routed wire (release 1.4: 4.2%), and its
       table's C is 19.1% above OpenRCX's fit (22.8% with the fill); R
       equal
     - The layer RC check judges a layer only from 2% of the wire, so it
       passes, but the requirements' 10% is missed on Metal1; the table is
       pessimistic there, and Metal1's value was not fitted again for
       release 2.0. Release 2.0 places its decaps before routing, and
       ``sg13g2_decap_4`` covers most of its site with Metal1 supply
       shapes, which leaves Metal1 little beyond pin access (a cause
       reasoned from the cell's layout, not measured)

View checksums
--------------

SHA-256 of the views that ``make release-2.0`` wrote for the build of X16.
The SPEF files carry the time of their run and are compared net by net
instead. The LEF has release 1.4's outline, pins and obstructions, and
differs from it only in the pins' antenna areas.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``00da7425fcf37bdef72611cdaa65828a148862fae8d46bd58d9ca2d53eb118c0``
   * - ``cheddar_mac.v``
     - ``8373c6d9255e4155fe69bbaff5c12fb0143d6aa9c87101f6653d81c5c6859f32``
   * - ``cheddar_mac_pg.v``
     - ``a3f6b9d8650992941a158d0eeb36a04549bb839ad8c893ddae4ba2b0271f7c85``
   * - ``cheddar_mac.lef``
     - ``949207bead0ae3c34b059679940b2cb85cde26d7a5d173dca34b2e9f44700d4a``
   * - ``cheddar_mac_slow.lib``
     - ``9b6eea9bdf25dbd84caf197f3854a94725a348b14fdaf367758edb8853a5484a``
   * - ``cheddar_mac_typical.lib``
     - ``80baf7689df75e80b1e9ddae29eac2a1e7d9b2a8dc5aa905a2bdcc565cb48b01``
   * - ``cheddar_mac_fast.lib``
     - ``fc8579bea7bc6b3e406ff93ca95126be0cd0e21e2b66bf0767b114f9fd439e20``
   * - ``cheddar_mac.sdc``
     - ``0be33973ef4092677c64b596e59d2c8380e22b7afeda82218dd641068f480514``

Known limits
------------

The limits of release 1.4 hold for release 2.0 too, except those of the
spares, since release 2.0 has spares of its own. Like releases 1.0 to 1.4,
release 2.0 has the three faults that release 2.1 mends (section "Release
2.1", "Faults mended"). Besides them:

* Hold inside the block is +0.012 ns at the fast corner, on a crossing from
  ``core_clk`` to ``reg_clk`` that carries the chip's 0.18 ns of skew, so
  the chip must keep that allowance.
* A scan load takes 489 cycles, seven more than on release 1.4.
* The spare flops are clocked and on the chains, so they draw clock power in
  every cycle.
* Every figure of the interface is in cycles, so in time it shrinks with the
  period (the ack turnaround of 10 cycles is 80 ns). Whether the PHY or a
  peer at 115 MHz needs any of them in nanoseconds was not checked.

Release 1.4
===========

Release 1.4 changes the metal masks of release 1.3 alone. With a PHY that
breaks its contract and delivers a block ack inside our open frame, releases
1.0 to 1.3 still send a retransmission that the mux had taken from the queue
after that ACK freed it, outside [base, next) (design review G9). Release 1.4
drops such a retransmission at the edge at which the window applies the ACK,
if it is still loaded or its header still waits in the data path, and the
ACK queues it again if it stays unacknowledged. A frame that the drop
leaves with nothing to follow is ended with the close beat
(*Cheddar-MAC specification*, section "Release 1.4"). Every outcome with an
honest PHY, the ports, the registers, the rate and both latencies stay as in
release 1.3. The fix uses 25 of release 1.3's spare cells, so the base masks
and every cell stay.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL
     - ``eco/1.4/rtl.patch``: the window passes ``ack_apply`` to the mux,
       which aborts a taken retransmission that is loaded or whose header
       waits in the data path register in the cycle before the apply edge,
       holds that header back, and owes the drop on one flop
       (``drop_owed``) while the retransmission before it is still in the
       retry buffer. If the drop leaves nothing to follow a CRC beat sent
       without end, the mux stops the host and ends the frame with the close
       beat; the flop ``closing`` makes its acceptance the end of the data
       frame, and ``mac_tx_aggregator`` takes the new stop
       (``tx_host_stop``)
   * - Interface
     - New row "Block ack inside our open frame (a PHY fault)" in
       *Cheddar-MAC interface*, section "Requests that meet", and the close
       beat as the end of a data frame after such a fault (section "PHY
       transmit")
   * - Bench
     - ``eco/1.4/bench.patch``: a PHY that delivers ACKs inside our open
       frame, and the run ``ack_in_open_frame`` (the run ``wrap`` now runs
       at its start, since sign-off takes at most 12 runs), whose cases
       must end their frame without a further host subframe; every run fails
       on a close beat inside a frame where the PHY delivered nothing
   * - Cells
     - 25 spares rewired from their tie nets: 22 of ``mac_tx_mux``'s group,
       two MUX2 of ``mac_tx_window``'s and one of ``mac_ack_generator``'s,
       two of them scan flops on chain 1 (482 flops, one more than the
       longest chain of release 1.3). No cell added, removed, resized or
       moved; fillers and decaps stay
   * - Masks
     - Metal1 to Metal5 and Via1 to Via4 (below); every other mask is
       release 1.3's
   * - Flow
     - The ECO stage's metal-only mode and spare selection
       (``flow/spare_select.py``, plan ``eco/1.4/spares.txt``), a fill
       stage that keeps release 1.3's device and top-metal fill, the mask
       comparison (``make check-eco-masks-1.4``), and release 1.4's sign-off
       configuration with the tape-out limits, ``base_layers`` kept and
       goals (``signoff/cheddar_mac_eco_1_4.toml``)

Masks to make again
-------------------

The masks of release 1.4 against release 1.3, from a comparison of the two
filled GDS files layer by layer, placements of via and standard cells
included (``make check-eco-masks-1.4``, on the build of run X13). A changed
shape is one that is in one file and not in the other, so a moved wire
counts twice. Every mask not listed is release 1.3's exactly: Activ,
GatPoly, Cont, nSD, pSD, NWell, TopVia1, TopMetal1, TopVia2, TopMetal2 and
the device and top-metal fill.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mask
     - Shapes changed
     - Of them fill
     - Make again
   * - Metal1
     - 297
     - 6
     - yes
   * - Via1
     - 177
     - –
     - yes
   * - Metal2
     - 1,589
     - 551
     - yes
   * - Via2
     - 343
     - –
     - yes
   * - Metal3
     - 1,539
     - 507
     - yes
   * - Via3
     - 213
     - –
     - yes
   * - Metal4
     - 1,687
     - 1,145
     - yes
   * - Via4
     - 113
     - –
     - yes
   * - Metal5
     - 1,270
     - 1,070
     - yes

Every changed fill shape lies within 5 um of a changed wire on its layer or
the metal beside it. The changed wires belong to 72 nets: the 59 whose pins
the fix changed, and a tie net and 12 signal nets that the router moved
aside.

Sign-off
--------

The whole sign-off X13 of release 1.4 gave SIGNOFF PASS with 30 checks:
setup +0.210 ns and hold +0.055 ns in func (no worse in shift and
capture), no DRC marker with the density rules on the filled GDS, LVS
passing, 31.5 mW and 0.032% IR drop, equivalence of the metal-only netlist
with the patched RTL, the frozen check with ``base_layers`` and the top
metals held, and its goals: no cell added, removed, resized or moved, 72
nets rerouted against a bound of 236 (*ECO of release 1.4*). The project's
timing with fill (``make eco-fill-checks-1.4``, run FC5) gives setup
+0.204 ns and hold +0.067 ns in func, and every mode met at both corners.
Every project script passed on the filled layout but the clock tree, among
them the scan shift through the grown chain 1 and both correlation figures.
The release run W16, ``make signoff`` in a clean checkout of ``d701ead``,
rebuilt all five releases byte for byte and signed off each of them
(*Sign-off for release 1.4*).

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Timing with fill at sign-off
     - Sign-off's extraction leaves fill out
     - A fault of the sign-off command's extraction for this purpose
       (``tool:`` row); the project's extraction with fill stands in
   * - Clock-tree insertion delay and skew, as in releases 1.0 to 1.3
     - ``core_clk`` 2.009 ns and 0.209 ns, ``reg_clk`` 1.938 ns (slow,
       func)
     - The ECO keeps release 1.0's tree (release 1.0, "Open items")

View checksums
--------------

SHA-256 of the views that ``make eco-1.4`` wrote for the build of X13. The
SPEF files carry the time of their run and are compared net by net instead.
The LEF is release 1.3's byte for byte. The SDC differs from release 1.3's
only in the reference pin of its port budgets, a flop at the mean clock
arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``8538a892f24dca8de634f9719ba040bdcd4b8370c39410174ec0cfeef59de3f3``
   * - ``cheddar_mac.v``
     - ``b3b0876b49c5246c0e62c581d346787f2d36f1ae4747cc752278f309f5043ada``
   * - ``cheddar_mac_pg.v``
     - ``c578b7e0b50c9e64c5814c004622de4d6d0c1d2c723ddc850f793fc6c7cc1522``
   * - ``cheddar_mac.lef``
     - ``990681a3678ee64c0311fb4d75dc97535b6be29960123a244af7e2c367eb1885``
   * - ``cheddar_mac_slow.lib``
     - ``d40331e0edd360acd49ba816c5c7375b615a79d2ae19455d48b518386e01006f``
   * - ``cheddar_mac_typical.lib``
     - ``cf370321c00c5cd2b57f271aca0ee47950d972a175e4c3e3c62f8c7bb230ca7d``
   * - ``cheddar_mac_fast.lib``
     - ``6f325912c80b6e8e80e32cb5499f92480fd73591af869c8c69abf1377c91935d``
   * - ``cheddar_mac.sdc``
     - ``39a16d8e943e0d9b5d2c65c3c3c0a00686fb25e11d599bfc9a7b51d8558c1e4b``

Known limits
------------

The limits of releases 1.0 to 1.3 below hold for release 1.4 too, except
that a later base-layer ECO now keeps the decaps. Besides them:

* With a PHY fault only, a frame can end with the close beat instead of a
  CRC beat. A receiver takes it as an aggregate that ends after its last
  complete subframe, as after a core reset of ours.
* With a PHY fault only, an ACK that arrives at a subframe boundary can end
  the aggregate while a retransmission is still queued, because the pick
  waits for the ACK; transmit rule 8 assumes that cannot happen. The bench
  accepts it, as release 1.2's did.
* The port rule of the interface row lets a freed header go as the second
  beat after R + 3. Releases 1.0 to 1.3 can send a header that was still in
  the data path at R + 3 there, so the bench tells that case apart only for
  an acknowledged number.
* Release 1.4 used 25 of the 286 spares. ``mac_tx_mux``'s group has two XOR,
  an XNOR and a buffer left, and neither it nor ``mac_tx_window``'s group
  has a MUX2 left; the nearest groups with free gates of every kind are
  ``mac_ack_generator``'s, ``mac_rx_scoreboard``'s and
  ``mac_tx_aggregator``'s. Scan chain 1 is 482 flops long, so a scan load
  takes one cycle more than on release 1.3.
* A base-layer ECO whose patch brings no new cell stops in the stage (no
  cell to pad); every release so far brought cells.
* Of a further mutant draw of the patched units (seed 5), ``mac_tx_mux``'s
  mutant 30 (the peek reading ``m_valid`` for ``m_present``) survives and is
  held to be redundant, since between frames the data path never holds a
  beat without a source, but that is not proved; mutant 26
  (``sync_end_accepted`` without reset) shows only with a core reset shorter
  than the two cycles specified. Sign-off's own draws were caught in full.


Release 1.3
===========

Release 1.3 is the database for tape-out. Its logic, ports, registers and
every figure of the interface are release 1.2's. It adds eleven groups of
spare cells for a later fix in metal alone, signs off the scan capture
cycles as a third mode, puts decap cells in the rows where fillers stood,
and carries metal fill from the kit's generator in its GDS, so that it meets
every density rule of the kit on its own (*Cheddar-MAC specification*,
section "Release 1.3"). It was made as an ECO on release 1.2's routed
database, so the chip keeps the outline, the pins and every cell of release
1.2 in its place.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL and bench
     - None; release 1.2's patches
   * - Spare cells
     - One group beside each of the eleven units with registers: two scan
       flops, two XOR, four XNOR, a NAND4, two A22OI, an A221OI, two A21OI,
       two O21AI, two MUX2, two NAND2, two NOR2, a NOR3, two inverters and a
       buffer, 286 spares with every input tied low by 99 tie cells, outputs
       open, 5,030 um² (*Cheddar-MAC integration notes*, section "Spare
       cells")
   * - Capture
     - The mode ``capture`` (``scan_mode`` 1, ``scan_en`` 0, ``scan_clk``
       at 40 ns) is timed at every corner (``cheddar_mac_capture.sdc``) and
       by the ECO's repair
   * - Fill
     - The kit's generator from the installed PDK in the fill stage, into the
       GDS alone, its Metal step at the 0.45 um fill-to-fill distance of its
       dialog, with keep-outs round the clock wires and the wires of every
       setup path under 2.0 ns, over the SRAMs on Metal1 to Metal4 and along
       their pin edge, the top metals in five shifted passes
   * - Decaps
     - 136,188 ``sg13g2_decap_4`` in filler slots where their Metal1 clears
       the routed Metal1, for Activ and Metal1 density; no wire changed
   * - Layout
     - 385 cells added, none moved, resized or removed, 377 nets rerouted
       (decaps and fillers are not counted)
   * - Views
     - Written by ``make eco-1.3`` into ``build/eco_1_3/root/build/handoff/``.
       The GDS holds the fill, and the SPEF and Liberty come from the
       extraction with fill. The LEF is release 1.2's byte for byte
   * - Flow
     - The fill stage (``flow/fill.mk``), the timing with fill
       (``scripts/fill_checks.mk``), fill's part of the RC table
       (``flow/tech/fill_rc.txt``), the ECO stage's spare, capture and decap
       settings, and release 1.3's sign-off configuration with the tape-out
       limits, its frozen table and goals (``signoff/cheddar_mac_eco_1_3.toml``)

Sign-off
--------

The whole sign-off X9 of release 1.3 gave SIGNOFF PASS with 30 checks,
the kit's density rules on the filled GDS among them: setup +0.215 ns and
hold +0.055 ns in func (no worse in shift and capture), no DRC marker, LVS
passing with the decaps, 31.5 mW and 0.032% IR drop, and its frozen check
and three goals passed (*ECO of release 1.3*). Sign-off's extraction does
not see the fill, so the project's timing with fill stands in (``make
eco-fill-checks-1.3``, run FC3): setup +0.208 ns and hold +0.067 ns in func,
and every mode met at both corners. Every project script passed on the
filled layout but the clock tree. The release commit is ``072dd39``. The
release run W14 is ``make signoff`` in a fresh clone of it, which rebuilt
all four releases byte for byte, gave SIGNOFF PASS for each with its record
unchanged, met the timing with fill, and failed among the project's scripts
only on the clock tree (*Sign-off for release 1.3*). The first release
commit of release 1.3, ``7694cb1`` (run W13), left the density rules open;
this release replaces it with the same logic, spares and routing, and
decaps and a denser fill.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Timing with fill at sign-off
     - Sign-off's extraction leaves fill out
     - A fault of the sign-off command's extraction for this purpose
       (``tool:`` row); the project's extraction with fill stands in
   * - Clock-tree insertion delay and skew, as in releases 1.0 to 1.2
     - ``core_clk`` 2.009 ns and 0.211 ns, ``reg_clk`` 1.937 ns (slow,
       func)
     - The ECO keeps release 1.0's tree (release 1.0, "Open items")

View checksums
--------------

SHA-256 of the views that ``make eco-1.3`` wrote for the build of X9. The
SPEF files carry the time of their run and are compared net by net instead.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``227e05eaa82c95de8b491880378945b64ea66da0856b809548a1116bf9ac5da6``
   * - ``cheddar_mac.v``
     - ``b9ddf328b058241ad9a496d6305c053d4a571a20211cda653d0388d3b72714f2``
   * - ``cheddar_mac_pg.v``
     - ``46dd093122478fcf81127cf70d08b3d67c12db9754c27055855b97397e8a5a24``
   * - ``cheddar_mac.lef``
     - ``990681a3678ee64c0311fb4d75dc97535b6be29960123a244af7e2c367eb1885``
   * - ``cheddar_mac_slow.lib``
     - ``c485b9a491f1466a4792170720a97ab855815baf7bc08b364268e96071a7c2ff``
   * - ``cheddar_mac_typical.lib``
     - ``b3d46512dba8f1529d399c607907e971d0f94e3bac6bd3c8f181f124658dd4ec``
   * - ``cheddar_mac_fast.lib``
     - ``abfbdf40d7e1ccf9b8a51d79184c72470a25ef5d970e84bae44b371e907a44cb``
   * - ``cheddar_mac.sdc``
     - ``82195eaa44d7699faf1515db40bbbc1fb2b8cb1f147c31f60ec55891b459aa7b``

Known limits
------------

The limits of releases 1.0 to 1.2 below hold for release 1.3 too. Besides
them:

* A spare group can lie a few hundred micrometres from the logic that a fix
  changes (about 210 um from the window's range check), so a fix on a path
  with less than about 0.5 ns of slack cannot count on a spare (design
  review H3). No trial fix was made with the spares.
* The timing with fill counts the fill as grounded metal, which is
  pessimistic for setup against the floating fill of the die, but not for
  hold: the hand-off SPEF and Liberty, from that extraction, show about
  11 ps more hold than the unfilled bound (+0.055 ns). The chip's own fill
  around the block was not timed.
* The keep-out of fill follows one path an endpoint under 2.0 ns, and the
  nets that cells drive: other paths to the same endpoints (14,661 of
  16,464 with up to 50 paths an endpoint) and the nets of input ports run
  partly beside dense fill. On release 1.3 that costs at most 0.10 ns on the
  500 worst endpoints (design review H19).
* Paths with more than 2.0 ns of setup slack get the dense fill beside their
  wires; a register read path loses up to 0.51 ns of its 2.77 ns to it (run
  FC3).
* Decaps are spacer cells, so an ECO's ``remove_fillers`` takes them out,
  and the ECO stage of release 1.3 put back only fillers: a release on top
  of release 1.3 had to set ``ECO_DECAPS`` again or fail density (design
  review H16). From release 1.4 the stage puts them back itself.
* Fill's part of the RC table (``flow/tech/fill_rc.txt``) was measured on
  this release's fill alone.
* Capture is signed off at the 40 ns of ``scan_clk`` only, and ``scan_en``'s
  fall before the capture edge is timed only by the layout flow.

Release 1.2
===========

Release 1.2 fixes the fault of design review row L2, which releases 1.0 and
1.1 share. An accepted ACK that frees a subframe in flight, one whose first
host beat was taken but whose CRC beat the PHY has not yet accepted, no
longer leaves that subframe's entry set, so the MAC never sends a number
outside [base, next) (*Cheddar-MAC specification*, transmit rule 3 and
section "Release 1.2"). The ports, the registers and their timing, the rate
and both latencies are those of release 1.1, and so is every outcome with an
honest peer. The specification now also states which base a new subframe's
header carries (*Cheddar-MAC interface*, section "Subframes and frames").
Release 1.2 was made as an ECO on release 1.1's routed database, so the chip
keeps the outline, the pins and every cell of release 1.1 in its place.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL
     - ``eco/1.2/rtl.patch`` on top of release 1.1's patches: the CRC beat of
       a new subframe sets its entry in ``mac_tx_window`` only while the
       number's index lies in [base, next), and an ACK applied at the same
       edge clears it. No register is added
   * - Verification
     - ``eco/1.2/bench.patch``: the reference model and bench judge an ACK
       at the edge the interface states and check every header's base, and
       the new run ``ack_in_flight`` sweeps an ACK across 39 positions of a
       subframe in flight. Tests for the survivors of four more mutant
       draws. The window pipeline model holds the subframe in flight
       (``make model``), and ``make prove-release-drain`` proves that the
       mutant ``~drain_active`` of ``mac_rx_release`` changes no output
   * - Layout
     - 375 cells added, 154 cells of the entries' old next-state logic
       removed, none moved or resized, 914 nets rerouted, no new flop
   * - Flow
     - One ECO stage for every release (``flow/eco.tcl``, ``flow/eco.mk``)
       with each release's start database, patches and settings, and
       release 1.2's sign-off configuration with its frozen table and goals
       (``signoff/cheddar_mac_eco_1_2.toml``)
   * - Views
     - Written by ``make eco-1.2`` into ``build/eco_1_2/root/build/handoff/``,
       with the same file names as before

Sign-off
--------

The whole sign-off X6 of release 1.2's ECO gave SIGNOFF PASS with 30
checks: setup slack +0.219 ns (func, slow), hold slack +0.055 ns (func,
fast), no DRC markers, LVS passing, 31.4 mW and 0.030% IR drop, 99.7% of
lines and 98.1% of branches covered, every drawn mutant caught, and its
frozen check and three goals passed (*ECO of release 1.2*). Every project
script passed on its layout but the clock tree. The release commit is
``b850445``. The release run W12 is ``make signoff`` in a fresh clone of it,
which rebuilt all three releases byte for byte and gave SIGNOFF PASS for
each with its record unchanged (*Sign-off for release 1.2*). Every project
script passed on the three layouts but the clock tree below, so
``make signoff`` ended with an error.

A first release commit, ``ce6f552``, had release 1.2's bench of eleven
runs. Its release run W11 rebuilt all three layouts at the checksums of
these notes and gave SIGNOFF PASS for each. Two mutants of further draws
then proved visible, and the bench gained a case in ``cases`` and the run
``scan_capture`` for them, so the release was cut again. The layout and
views did not change.

Erratum of releases 1.0 and 1.1
-------------------------------

On releases 1.0 and 1.1 an accepted ACK whose SSN passes a subframe in
flight leaves that subframe's entry set for the number WINDOW higher. At the
next ACK or timer expiry the MAC then sends the data of subframe s under the
number s + 64, with the retry flag set. The peer's receiver takes it when
that number lies inside its window, and may later deliver it to its host in
place of the real subframe s + 64, whose own copy it then refuses. An honest
peer never sends such an ACK, since it acknowledges only what it has
received, so it takes a stale ACK or a corrupted one that passes the header
check and the CRC-32.

No register setting avoids it on those releases. A system that keeps them
must rely on an integrity check above the MAC (a sequence number or CRC of
its own in the payload) to find the wrong subframe, and restart the link
with a core reset when it does. On release 1.1 a rising ACKS_IGNORED shows
that the peer or the link produces ACKs outside the window, which makes a
stale ACK inside it more likely. ``make check-eco-ack-frees-unsent`` keeps
the fault's run on 1.0 and 1.1.

Open items
----------

One item stands in ``signoff/pending``, so ``make signoff`` ends with an
error and the block is not signed off:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Clock-tree insertion delay and skew, as in releases 1.0 and 1.1
     - ``core_clk`` 2.006 ns and 0.211 ns, ``reg_clk`` 1.934 ns (slow,
       func)
     - The ECO keeps release 1.0's tree (release 1.0, "Open items")

View checksums
--------------

SHA-256 of the views that ``make eco-1.2`` wrote for X6. The SPEF files
carry the time of their run and are compared net by net instead. The LEF
differs from release 1.1's only in the antenna figures of ``scan_mode``,
whose wire the router moved.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``e0f7f5816bc920fc397594cbc5454f6bea9007e981d43b264d9c6025824c0730``
   * - ``cheddar_mac.v``
     - ``515ddaab6ddc195bde78704fbfaffdfae1755ddb97163ad3238dabf91ffc64ea``
   * - ``cheddar_mac_pg.v``
     - ``81eda5b3e2c8bbc88088af689517ce41914763ad18e8b26237f747cdc13b36ae``
   * - ``cheddar_mac.lef``
     - ``990681a3678ee64c0311fb4d75dc97535b6be29960123a244af7e2c367eb1885``
   * - ``cheddar_mac_slow.lib``
     - ``16ef4be1d9a8a9a9b31c650598da66965b03e61516adf51807d61b4bad5ebf74``
   * - ``cheddar_mac_typical.lib``
     - ``3de6195eb8437c73aa033a942c545d2cc5c3c99047b3115113f3b587622bd8a5``
   * - ``cheddar_mac_fast.lib``
     - ``c26a08ce1603cd45fcea76a266bd9f022d76286eeb34265279cfa4240a40ee07``
   * - ``cheddar_mac.sdc``
     - ``d027211594ea05e52f9b78a982f0a4f48de5cecd8ba8d4d67019fd5a03390ffd``

Known limits
------------

The limits of releases 1.0 and 1.1 below hold for release 1.2 too, except
that the bench now judges an ACK at the edge the interface states, the
header base is specified and checked, and the seed-2 mutant survivor is
proved unseen at the outputs of its unit (*Proof of the release unit's
drain term*). Besides them:

* The pipeline model assumes that at most two new subframes are in flight
  (the specification's argument for the index check), and leaves out
  resets, SYNC, the subframe's length and the registered queue search
  (*Cheddar-MAC specification*, section "Protocol models").
* The boundary edge of a later subframe's header base cannot be reached
  through the ports, so the bench checks that rule only away from it.
* With a PHY that breaks its contract and delivers an ACK inside our open
  frame, a retransmission already taken from the queue is still sent after
  the ACK frees it, on every release (design review G9).
* The drain proof abstracts the SRAM data and rests on a written argument
  that the cut has no combinational loop.
* ``make check-eco-ack-frees-unsent`` and the bench run at ``WINDOW`` = 64
  only.
* Four mutant draws beyond the sign-off's left survivors without a test.
  Three are proved unseen at their units' outputs (*Proofs of the survivors
  of seeds 1, 3 and 4*), one of them only under the specification's
  two-cycle core reset, and ``~drain_active`` likewise (*Proof of the
  release unit's drain term*). The last is a change of ``peek`` that the
  specification allows (*ECO of release 1.2*). ``drain_slot`` inverted in
  ``mac_rx_release`` and a stuck ``scan_clk`` at the core clock mux now have
  tests (a case of ``cases`` and the run ``scan_capture``).


Release 1.1
===========

Release 1.1 adds the register ACKS_IGNORED at 0x048, which counts the valid
ACKs that the transmit side ignores (*Cheddar-MAC interface*, section
"Registers"). Nothing else changes at the ports or in the other registers.
It was made as an ECO on release 1.0's routed database after the hand-over
(*Cheddar-MAC specification*, section "Releases"), so the chip keeps the
outline, the pins and every cell of release 1.0 in its place.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL and bench
     - Patches in ``eco/`` that ``make eco`` applies to a copy: the event
       in ``mac_tx_window``, an eleventh counter with its own clock gate,
       the read at word 0x012, and the bench and reference model for both
       kinds of ignored ACK. The frozen RTL and bench of release 1.0 are
       unchanged
   * - Layout
     - 765 cells added (594 from the patched netlist, the rest buffers,
       clock leaves and hold cells), 389 cells of the old read multiplexer
       removed, none moved or resized, 1,946 nets rerouted; 34 new scan
       flops at the head of chain 6, now 153 long
   * - Flow
     - The ECO stage (``flow/eco.tcl``, ``make eco``) and its sign-off
       configuration with a frozen table and its own goals
       (``signoff/cheddar_mac_eco.toml``)
   * - Views
     - Written by ``make eco`` into ``build/eco/root/build/handoff/``, with
       the same file names as release 1.0's

Release run
-----------

The ECO's whole sign-off X5 of commit ``1a693ac`` gave SIGNOFF PASS with 30
checks: setup slack +0.247 ns (func, slow), hold slack +0.054 ns (func,
fast), no DRC markers, LVS passing, 31.4 mW and 0.030% IR drop, and its
frozen check and three goals passed (*ECO of release 1.1*). The release
commit is ``076f2f7``. The release run W10 is ``make signoff`` in a fresh
clone of it, which rebuilt release 1.0 and the ECO byte for byte, and gave
SIGNOFF PASS for both with the figures above and its record unchanged
(*Sign-off for release 1.1*). Every project script passed on both layouts
but the two open items below, so ``make signoff`` ended with an error.

A first release commit, ``6c2a163``, had the stage of ``dce02b5`` (its
sign-off X4, setup +0.238 ns, and its release run W9). Its checkpoint slack
correlation missed the target by up to 0.154 ns. The stage now gives new
cells room to be sized up in place and writes its checkpoints after each
round's global route, which changed the routing of the patch. Its views
replace those of the first release commit.

Open items
----------

Two items stand in ``signoff/pending``, so ``make signoff`` ends with an
error and the block is not signed off:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure
     - Cause
   * - Clock-tree insertion delay and skew, as in release 1.0
     - ``core_clk`` 2.001 ns and 0.211 ns, ``reg_clk`` 1.928 ns (slow,
       func)
     - The ECO keeps release 1.0's tree, see below
   * - An ACK that frees a subframe whose CRC beat has not gone
     - The MAC retransmits that number plus 64, outside [base, next)
     - In the RTL since release 1.0 (design review L2). Release 1.1 may
       change nothing else

View checksums
--------------

SHA-256 of the views that ``make eco`` wrote for X5. The SPEF files carry
the time of their run and are compared net by net instead.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``75cb82819e83d7a83950128440f48a2fb410103ba636489db3f6e9447e291ca1``
   * - ``cheddar_mac.v``
     - ``97ef857daa0a2a6d7a1b57836a80375d2291a201d34fb2c27aa8e02288ad66c9``
   * - ``cheddar_mac_pg.v``
     - ``ce8ab902756aca296f8f4b076fb1a2d03c3b6113455ff08c22104966960b437a``
   * - ``cheddar_mac.lef``
     - ``01f014c8db3dda353ec7d4fdff0d33d3408ce3a8baadca8bb7246361ad0929fa``
   * - ``cheddar_mac_slow.lib``
     - ``1e0cd07d4e8a6d6f6929ffbd112665bc4d728f1ff7d6fa80686cca474f6ef6a1``
   * - ``cheddar_mac_typical.lib``
     - ``7808cac282ce617de8b1fd1d3d794fefc93c844da0d41681344354b548508dab``
   * - ``cheddar_mac_fast.lib``
     - ``8b9bef45d7f071f30779dc8f23fa2b45888d69bd2c1836e2973b85521fe6ce14``
   * - ``cheddar_mac.sdc``
     - ``d3bca9f2a175e453b04a8fd903db299f234a1584d542f9958dca75b2bda00c98``

The LEF differs from release 1.0's only in the antenna figures of one pin,
``axi_awaddr[3]``, whose wire the router moved while it routed the changed
nets. The outline, the pins and the obstructions are the same.

Known limits
------------

Release 1.0's limits below hold for release 1.1 too. Besides them:

* The count's increment and the range check that feeds ``ack_ignore`` were
  synthesized on ideal clocks and only sized by the ECO, so they are the
  block's worst setup paths.
* A second mutant draw (seed 2) left one survivor that no test can catch:
  ``~drain_active`` held at 1 in ``mac_rx_release`` never changes an output,
  since five credits keep the last read of a release behind the end of the
  previous drain. A bounded check found no counterexample in 73 cycles,
  which is not a proof.
* The bench judges an ACK one edge earlier than the interface states, which
  gives the same result because only a core reset can change the window in
  between, and it clears the ACK.
* The specification does not say which base a new subframe's header carries
  when an ACK moves base after the subframe's first host beat was taken. The
  RTL then sends the old base (subframe 208 with base 208 after base moved
  to 209), while the bench expects the current one. Only the run of design
  review row L2 reaches that case.


Figures of releases 1.0 to 1.3
==============================

These are the targets against the figures of each release, as the README
held them until release 1.4. Release 1.0's figures are from its release run
W8, ``make signoff`` in a clean checkout of its release commit ``f828ca7``
(run record *Sign-off for release 1.0*), which rebuilt the final layout of commit
``24b81a4`` byte for byte. Release 1.1's are from run X5, the ECO's whole
sign-off of commit ``1a693ac``, and from ``make eco-checks`` on the same
build (run record *ECO of release 1.1*). Release 1.2's are from run X6, the
whole sign-off of its ECO built from commit ``4718748``, and from ``make
eco-checks-1.2`` on the same build (run record *ECO of release 1.2*). Release
1.3's are from run X9, the whole sign-off of its ECO (with decaps) and fill
built from commit ``148dde6``, from the fill stage's run F6 on the same
build, and from ``make eco-fill-checks-1.3`` (run FC3) and ``make
eco-checks-1.3`` on it (run record *ECO of release 1.3*). The bench figures are
the largest over all runs of each release's bench (ten for 1.0 and 1.1,
twelve for 1.2 and 1.3). Figures "with fill" are the project's own
extraction and timing of the filled layout, which stand in because
sign-off's extraction leaves fill out.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Target
     - Release 1.0 (W8, ``f828ca7``)
     - Release 1.1 (X5, ``1a693ac``)
     - Release 1.2 (X6, ``4718748``)
     - Release 1.3 (X9, ``148dde6``)
     - Status at release 1.3
   * - Core clock 8.70 ns at the slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns
       setup uncertainty
     - setup slack +0.375 ns
     - +0.247 ns
     - +0.219 ns
     - +0.215 ns; +0.208 ns with fill
     - met
   * - Register clock 17.40 ns, scan shift and (from 1.3) capture 40 ns
     - shift setup +16.09 ns
     - +16.08 ns
     - +16.08 ns
     - shift and capture +16.08 ns; +16.07 ns with fill
     - met
   * - Hold at the fast corner, 50 ps uncertainty
     - +0.040 ns
     - +0.054 ns
     - +0.055 ns
     - +0.055 ns in func, shift and capture; +0.067 ns with fill (grounded
       fill helps hold, so the unfilled figure is the bound)
     - met
   * - Port budgets: PHY 3.5 ns, host 4.35 ns, AXI4-Lite 7.8 ns, others 50%
     - sign-off ``sdc``, ``slack`` and ``clocks`` pass; port skew 0.097 ns
     - pass; port skew 0.096 ns
     - pass; port skew 0.094 ns
     - pass in three modes; port skew 0.100 ns
     - met
   * - Modes func and shift (and capture from 1.3), full scan, clock gating
     - 3,482 scan flops in 8 chains, longest 481; 32 clock gates
     - 3,516 in 8 chains, longest 481; 33 clock gates; all shifted through in
       simulation
     - the same, no flop added; all shifted through in simulation
     - the same chains, all shifted through; 22 spare flops off the chains
     - met
   * - Outline 1.6:1, PHY west, host east, AXI4-Lite north
     - die 2233.44 x 1394.82 um, ratio 1.6012
     - the same; ports, pins and outline frozen
     - the same, frozen
     - the same, frozen
     - met
   * - 54% starting utilization
     - 53.6% at the floorplan
     - the ECO starts from release 1.0's layout
     - the ECO starts from release 1.1's layout
     - the ECO starts from release 1.2's layout
     - met
   * - Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2
     - ``routing`` and the TopMetal2 check pass
     - pass
     - pass
     - pass, the TopMetal2 check with fill
     - met
   * - Static IR drop 2% per rail
     - 0.030% (0.36 mV)
     - 0.030% (0.37 mV)
     - 0.030% (0.37 mV)
     - 0.031% (0.37 mV)
     - met
   * - DRC and LVS
     - 0 DRC markers, LVS passes; the kit's density check fails without fill
       (run D1)
     - 0 markers, LVS passes
     - 0 markers, LVS passes
     - filled GDS: 0 markers, the density rules included; LVS passes with the
       decaps
     - met
   * - The kit's density rules after fill (from 1.3)
     - –
     - –
     - –
     - every minimum and maximum met: Activ 36.8%, Metal1 to Metal5 38.8 to
       48.9%, TopMetal1 29.3%, TopMetal2 26.0%; lowest 800 um window 27.4%
       (Metal2) against 25%
     - met
   * - One subframe per 34 cycles each way
     - tx 34.0, rx 33.98 cycles per subframe
     - the same
     - the same
     - the same
     - met
   * - New subframe host to PHY in at most 6 cycles; block ack at most 10
       cycles after the last received beat
     - 5 and 5 cycles
     - 5 and 5 cycles
     - 5 and 5 cycles
     - 5 and 5 cycles
     - met
   * - About 19,400 cells (first estimate 31,000, corrected from the measured
       netlist)
     - 19,430 synthesized
     - patched RTL 19,272 synthesized; the ECO adds 765 cells to 1.0's layout
     - patched RTL 19,352 synthesized; the ECO adds 375 cells to 1.1's layout
     - RTL of 1.2, 19,352 synthesized; the ECO adds 385 spare and tie cells
       to 1.2's layout, and 136,188 decaps in filler slots
     - met
   * - ECO: no 1.0 cell moved, cells added at most 1,188, nets rerouted at
       most 4,036
     - –
     - 0 moved, 0 resized, 765 added, 389 removed, 1,946 rerouted; frozen
       check passes
     - –
     - –
     - met
   * - ECO of 1.2: no 1.1 cell moved, cells added at most 524, nets rerouted
       at most 1,762
     - –
     - –
     - 0 moved, 0 resized, 375 added, 154 removed, 914 rerouted; frozen check
       passes
     - –
     - met
   * - ECO of 1.3: no 1.2 cell moved, cells added at most 500, nets rerouted
       at most 1,316
     - –
     - –
     - –
     - 0 moved, 0 resized, 385 added, 0 removed, 377 rerouted; frozen check
       passes
     - met
   * - No number sent outside [base, next), whatever ACK arrives (design
       review L2)
     - fails: an ACK that frees a subframe in flight makes it send the number
       plus 64
     - fails, as 1.0
     - ``ack_in_flight`` passes over 39 positions; the pipeline model passes
     - the RTL of 1.2
     - met on 1.2 and 1.3; erratum of 1.0 and 1.1
   * - Pre-route per-layer R and C within 10% of OpenRCX
     - R within 1.0%, C within 5.8%
     - R within 0.8%, C within 5.2%
     - R within 0.9%, C within 5.2%
     - R within 0.9%, C within 5.4%; with fill and the table's fill part C
       within 5.5% (without that part 14.8%)
     - met
   * - Setup slack of the 500 worst endpoints within 0.26 ns of sign-off at
       each checkpoint from the clock tree on
     - largest gap 0.226 ns (clock tree), 0.214 ns (global route), 0.127 ns
       (routed)
     - 0.191 ns and 0.164 ns at the global route of its two repair rounds,
       0.175 ns routed
     - 0.175 ns at the global route of its repair round, 0.175 ns routed
     - against the timing with fill: 0.172 ns at the global route of its
       repair round, 0.176 ns routed
     - met
   * - Clock skew 0.15 ns and insertion 1.5 ns (planning limits of the
       specification)
     - core_clk 0.203 ns and 1.993 ns, reg_clk 1.909 ns; best insertion found
       1.788 ns (run T1, not adopted)
     - core_clk 0.211 ns and 2.001 ns, reg_clk 1.928 ns
     - core_clk 0.211 ns and 2.006 ns, reg_clk 1.934 ns
     - core_clk 0.211 ns and 2.009 ns, reg_clk 1.937 ns
     - open after four attempts, see run record *Clock tree, fourth
       attempt*
   * - Hand-off views read back as the chip reads them
     - LEF, Liberty within 5 ps of flat timing at three corners, SPEF equal
       to sign-off's, netlists and GDS equal to what sign-off checked
     - the same checks pass on the ECO's views
     - the same checks pass on its views
     - the same checks pass; SPEF and Liberty from the extraction with fill,
       and equal to it
     - met

Release 1.0
===========

Release 1.0 is the first release.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What it holds
   * - RTL
     - 17 modules in ``rtl/``, ``WINDOW`` = 64, eight
       RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, frozen at commit ``3384244``
   * - Verification
     - The ten-run testbench and reference model (``tb/``, ``model/``), the
       two Murphi models of the window protocol (``make model``)
   * - Constraints
     - ``constraints/cheddar_mac_func.sdc`` and ``_shift.sdc``
   * - Flow
     - Technology set-up generated from the kit (``flow/tech/``), one script
       per stage from synthesis to GDS (``flow/``), the project's sign-off
       scripts (``scripts/``)
   * - Layout
     - 2233.44 x 1394.82 um, 19,430 synthesized cells, 3,482 scan flops in
       8 chains, 32 clock gates
   * - Hand-off views
     - GDS, LEF, Liberty and SPEF at the slow, typical and fast corners,
       netlists with and without supply pins, functional SDC, all written by
       ``make handoff`` into ``build/handoff/``
   * - Documents
     - Specification, interface, review table, integration notes, flow,
       protocol models, and the run records in ``runs/``

Release run
-----------

The release commit is ``f828ca7``. The release run W8 is ``make signoff``
in a fresh clone of it (*Sign-off for release 1.0*). It rebuilt the layout
of commit ``24b81a4`` byte for byte, and the sign-off command gave SIGNOFF
PASS with 30 checks: setup slack +0.375 ns (func, slow), hold slack
+0.040 ns (func, fast), no DRC markers, LVS passing, 31.4 mW on the
workload and 0.030% IR drop. Every project script passed, the read-back of
the hand-off views included, but the clock-tree check below, so
``make signoff`` ended with an error and the block is not signed off.

Open items
----------

At release 1.0 the clock-tree check of the project's own scripts was the
only item in ``signoff/pending``, so ``make signoff`` ended with an error
although the sign-off command passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Figure (slow corner, func)
     - Cause
   * - Clock-tree insertion delay and skew, against the specification's
       planning limits of 1.5 and 0.15 ns
     - ``core_clk`` 1.993 ns and 0.203 ns, ``reg_clk`` 1.909 ns. The best
       insertion found is 1.788 ns (hand-built tree, run T1), not adopted
     - A buffer stage across the 2.2 mm die takes 0.15 to 0.30 ns, the root
       mux 0.24 ns and a clock gate 0.27 ns. The hand-built tree failed the
       checkpoint slack correlation (*Clock tree, fourth attempt*)

The skew the chip may add between ``core_clk`` and ``reg_clk`` and the
insertion delays for the chip's clock balancing are given in
*Cheddar-MAC integration notes*, section "Clocks".

View checksums
--------------

SHA-256 of the views that ``make handoff`` wrote in the release run. Each
run of the flow
writes the same bytes, except the SPEF files, whose header holds the time of
the run. ``make check-handoff`` compares those net by net with sign-off's
own extraction instead.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256
   * - ``cheddar_mac.gds``
     - ``6ea2e2db7b456695f0fd6a05c9cd8e7feeb018fefb9c59e1505d73082ef0f424``
   * - ``cheddar_mac.v``
     - ``cc691790818b966e338b98ec0c1ab670717cb8fa8a7319561734362968d570e8``
   * - ``cheddar_mac_pg.v``
     - ``ca4941a7e1cd0874b5d5e8d9552cac5419e9c8ebe6aba652fb69ea9656ab6ff9``
   * - ``cheddar_mac.lef``
     - ``4b447c910656bf7146cbdbf0d50ae72b594e3ec2fca2f79056c685d20d5c3932``
   * - ``cheddar_mac_slow.lib``
     - ``21778eaba26b0ee984eed4eedae359b46014eafac3249b74e180202521e64c75``
   * - ``cheddar_mac_typical.lib``
     - ``9f8ec48dde11e70f31ddc3bcc1f3ebc849957c618cb8904123a6f949b63bd389``
   * - ``cheddar_mac_fast.lib``
     - ``72b2816622be3d3e01694a07189ab2ebc6cdcd12b60ca0dd9211ffbd8123c01a``
   * - ``cheddar_mac.sdc``
     - ``322d1b51cb31769db7a38405c96cfdb9d40cfc99808de3e30406f2a41122897f``

The GDS is the file that the release run's DRC and LVS read
(``build/layout/final.gds``, copied). Sign-off writes its own netlists from
the routed DEF for LVS and the gate-level bench. The hand-off netlists hold
the same 24,816 instances with the same connections, in another order, and
the 98,214 fill and decap cells besides, which ``make check-handoff``
confirms on every run.

Known limits
------------

Testbench
~~~~~~~~~

* Some checks hold within a window of cycles, because the testbench sees
  only the ports: ``host_tx_ready`` up to six cycles after an event that
  holds data back, the end of a retransmission read up to four beats ahead
  of the PHY, a release up to eight beats ahead of the host, and an ack timer
  expiry that shows at no port assumed twelve cycles after its count.
  The list is in the bench's own document, *Cheddar-MAC top
  testbench*, section "Limits of the bench".
* The repeat tolerance after a resync is granted whenever the predictor
  applies one, so a repeat that the design should not make in that window
  would pass.
* ``make model`` keeps one reset of each end. Two resets of each end ran in
  431 s and passed, over the five-minute limit of the models.

Hand-off
~~~~~~~~

* Only the functional mode is handed over. Shift mode is signed off inside
  the block and has neither a view nor hand-off constraints.
* The hand-off constraints refer the port delays to the mean clock arrival
  at the block's registers, so they serve flat timing of the block. A top
  that times the Liberty view takes the port budgets from the view.
* The LEF was checked geometrically. No top was routed to its pins, and the
  pins' antenna figures were not compared.
* The Liberty views were compared with flat timing at the boundary's input
  transition and load only. Minimum period, pulse width and power arcs were
  not compared.
* The block has no metal fill and fails the kit's density check on Activ,
  Metal1 to Metal5, TopMetal1 and TopMetal2 (run D1). The
  chip's fill must enter the block, and the block must then be timed again
  with the fill extracted, since the hand-off Liberty and SPEF have none
  (*Cheddar-MAC integration notes*, section "Metal fill").
* The static IR drop is measured with ideal sources at the block's TopMetal2
  pins. The chip's own grid takes its share of the 2% on top.
