ECO of release 1.2
==================

Release 1.2 fixes the window's sent entries (design review L2) as an ECO on
release 1.1's routed database, ``build/eco/layout/8_eco.odb``. The RTL patch
``eco/1.2/rtl.patch`` goes on top of release 1.1's patches, and the stage of
release 1.1 became the ECO stage of any release (*Cheddar-MAC flow*, section
"ECO stage"). This record follows the stage from the first run on the patch
to the layout that its checkpoint correlation passes on, and the fault's
counterexample before and after the fix. The layout's figures are from the
whole sign-off X6 (``signoff run signoff/cheddar_mac_eco_1_2.toml --record``,
SIGNOFF PASS with 30 checks, 20.5 minutes on 8 threads) of the build of
commit ``4718748`` and from ``make eco-checks-1.2`` on the same build. The
stage's development runs before it (E16 to E20 in the run table) were timed
with ``--only`` parts of the same configuration.

The patch as synthesized
------------------------

The comparison with release 1.1's synthesized netlist finds exactly the
change::

    diagnosis: points that differ, with registers paired by name or behaviour (64):
      u_tx_window.sent[0]$_SDFF_PP0_:data, u_tx_window.sent[1]$_SDFF_PP0_:data, ... and 60 more
    Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing

eqcheck finds no run from reset that reaches the difference, which needs an
ACK to free a subframe before its CRC beat. Every other point is decided, so
``tools/netlist_compare.sh`` now takes such a verdict. No register is new.

Cut by structure alone, as for release 1.1, the cones of the 64 entries came
to 1,175 cells: synthesis built the entries' next-state logic anew, down into
the ACK's bitmap logic that release 1.1 already holds. Cut also at nets of
the same logic, they come to 262::

    ECO CONES new registers 0, changed registers 64, cells 262 (0 registers, 0 ties, 262 gates),
      nets 262, reconnected pins 64

70 of the 262 are inverters on database nets whose complement the new
netlist uses.

The stage
---------

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Round
     - What it did
     - Nets rerouted
     - Setup (ns)
     - Hold (ns)
   * - 1
     - Routes the patch as placed. 154 cells of the old next-state logic
       are swept (144 gates and 10 repair buffers)
     - 475 changed, 213 old wires taken up
     - −1.031
     - +0.038
   * - 2
     - 13 buffers on 4 nets for fanout, 11 new cells sized up, and setup
       repair again from −0.193 ns: 100 buffers. The checkpoint reads
       +0.113 ns
     - 177, 14 old wires taken up
     - +0.091
     - +0.038

Setup and hold are the stage's own, at the slow and fast corners. The worst
path is release 1.1's, from ``base`` to ``ack_ignore``, which the new cells'
loads on ``base`` slowed by 26 ps, and the entries' own paths have 0.5 ns
in hand. The router ended with no violation and no antenna, and the stage
takes about 25 seconds.

.. image:: ../doc/images/cheddar_mac_eco_1_2.png
   :alt: Release 1.2's layout with the cells it added in red

The picture, drawn by ``scripts/eco_picture.py`` from this layout, shows
the added cells in red over release 1.1's cells in grey. Most of them stand
in one cluster around the window's entries in the middle region, and the
rest are buffers along the nets they serve.

How the stage was built
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - What happened
   * - E16, structure only, on the first patch
     - The first patch checked all 12 bits of the number and brought back
       twelve flops of ``mac_tx_mux``. eqcheck then compared nothing, and a
       second run with the new flops cut into inputs listed the 64 entries.
       1,355 cells came in, and setup stayed at −7.1 ns after four rounds
       on a 30-gate path of new size-1 cells. The review replaced the patch
   * - E17, logic cones, repair of any net
     - Three rounds, setup +0.087 ns. Hold repair padded existing hold
       chains far from the change (19 hold buffers, some on ``u_regs``
       write-address paths by the north-east SRAM). Repair now holds every
       net that the change did not touch
   * - E18, touched nets only
     - Three rounds, setup +0.094 ns, sign-off +0.220 ns. The second round's
       checkpoint read the entries 1.301 ns pessimistic (69 endpoints over
       0.26 ns), because the third round buffered their paths after it, and
       the third round's checkpoint read ``acked[52]`` 0.336 ns optimistic
   * - E19, setup repair again within the round
     - Two rounds. The checkpoint still read ``acked[52]`` 0.298 ns
       optimistic. The incremental global route had taken up the wires of
       ``_13877_``, whose only change was a resized new inverter on it, and
       its estimate read 0.032 pF of wire against 0.045 pF extracted. Its
       driver, an old ``sg13g2_a221oi_1``, turned the 29% into 0.3 ns
   * - E20, unchanged nets on their extraction at the checkpoint
     - The layout is the same as in the run before, and the checkpoint is
       within 0.175 ns of sign-off

A try that kept the wires of nets that only gained pins, and let the router
add the branch, routed without opens and gave +0.248 ns at ``acked[52]``. It
was left out, since the checkpoint fix covers it.

Frozen figures
--------------

From ``--only frozen,goals`` against release 1.1's routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Release 1.2
     - Goal
   * - Cells added
     - 375
     - at most 524
   * - Cells removed
     - 154
     - the exceptions, as committed
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 914
     - at most 1,762

The ports, pin shapes, pin order and outline are unchanged. The goals follow
release 1.1's derivation: twice the 262 cells of the cones, and twice the
881 nets whose pins the change can alter (524 added cells, 180 existing nets
that the new cones read and 177 that the removed cones read).

Timing, power and correlation
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (X6)
     - Release 1.1 (X5)
   * - Setup slack, func, slow
     - +0.219 ns
     - +0.247 ns
   * - Hold slack, func, fast
     - +0.055 ns
     - +0.054 ns
   * - Shift setup slack, slow
     - +16.08 ns
     - +16.08 ns
   * - Cell area
     - 441,554 um²
     - 439,669 um²
   * - Power on the workload
     - 31.4 mW
     - 31.4 mW
   * - Static IR drop
     - 0.030% (0.365 mV)
     - 0.030% (0.37 mV)
   * - Pre-route layer R and C against OpenRCX on the routed nets
     - R within 0.9%, C within 5.2% (26,109 nets)
     - R within 0.8%, C within 5.2%
   * - Checkpoint setup slack of the 500 worst endpoints against sign-off
     - ``8_eco_grt2`` −0.175 ns (mean −0.030)
     - ``8_eco_grt2`` −0.191 ns, ``8_eco_grt3`` −0.164 ns
   * - The same, routed (``8_eco``)
     - −0.175 ns (mean −0.038)
     - −0.175 ns
   * - Coverage of the patched RTL, lines and branches
     - 99.7%, 98.1%
     - 98.4%, 96.7%
   * - Mutants caught, all and control logic
     - 100%, 100%
     - 100%, 100%

::

    PASS  frozen       6 of 6 items passed, 122 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cheddar_mac_eco_1_2: 30 passed; not applicable: rebuilt, levels, faults, record

    8_eco_grt2   500    500   -0.030   -0.175     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    8_eco        500    500   -0.038   -0.175     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    SLACK CORRELATION PASS: 2 checkpoints within 0.26 ns on the 500 worst sign-off endpoints

The project's checks of ``make eco-checks-1.2`` pass on the layout but the
clock tree: the 3,516 flops on eight chains and their shift, the reset
outputs on RTL and netlist, clock slew, TopMetal2, utilization, the read-back
of LEF, Liberty (within 5 ps at each corner) and SPEF, the hand-off identity
(GDS byte for byte, 25,414 instances), the layer RC and the checkpoint slack
correlation. The LEF differs from release 1.1's only in the antenna figures
of ``scan_mode``, whose wire the router moved.

The fault before and after
--------------------------

The window pipeline model (``make model``) now holds the subframe in flight
and sends ACKs with any SSN at any cycle (*Cheddar-MAC specification*,
section "Protocol models"). With the CRC beat rule of releases 1.0 and 1.1
it stops after 120 states, at the third edge of the shortest trace:
subframe 0 takes next at edge 1, an ACK with SSN 1 passes the range check at
edge 2, and at edge 3 the ACK frees 0 while the CRC beat sets entry 0, which
then stands for 3::

    invariant "every set entry stands for a number in [base, next)" failed
    120 states, 631 rules fired in 0s.

With release 1.2's rule it explores 56,430 states in 17 s and finds no error,
and every cover of the subframe in flight is reached. The whole of
``make model`` takes 35 s.

The bench run ``ack_in_flight`` of release 1.2's bench sweeps the ACK over
39 positions of a subframe in flight, the model's trace among them, and
checks every header's base. ``make check-eco-ack-frees-unsent`` runs it on
the RTL of each release and asks for this outcome::

    1.0  BENCH FAIL: cycle 2288: retransmission of seq 63 with nothing queued (base 0 next 0)
    1.1  BENCH FAIL: cycle 2288: retransmission of seq 63 with nothing queued (base 0 next 0)
    1.2  BENCH PASS

Every run of releases 1.0 and 1.1 passes on release 1.2 with the new bench,
with tx latency 4 to 5 cycles, ACK turnaround 5 cycles and 34.0 and 33.98
cycles per subframe as before.

Mutants beyond the sign-off's draw
----------------------------------

The sign-off's own draw (50 mutants) is caught whole on release 1.2's RTL.
Four more draws (seeds 1 to 4) were made on it to find weak spots. Eight of
their survivors now have tests in release 1.2's bench, each seen to fail on
a copy of its mutant: probes at 1 to 32 outstanding for ``next[k]``
inverted in the probe mask, a gap sweep before the next first beat and a
check of the aggregate's end for ``between`` inverted in ``agg_host_open``,
a retransmission start freed while it waits for ``running`` stuck at 1,
three-beat frames with exact counter steps and a header check failing under
a passing CRC for ``crc_good`` in ``sync_frame`` and for ``unit_data`` never
loaded, and the first subframe of a full aggregate lost twice for a bit of
``~free_mask`` in the ``acked`` update. The last two of seed 1 are
described below. Dropping the new gate, or the old order of the two writes,
fails ``ack_in_flight``.

These survivors are left, with the reason:

* ``~drain_active`` (seed 2) is proved to change no output of its unit
  (*Proof of the release unit's drain term*).
* ``offset[5]`` stuck at 1 in ``mac_rx_scoreboard`` (seed 1), ``held_owed``'s
  clear stuck at 1 (seed 3) and ``answer`` without reset (seed 4) are
  proved to change no output of their units, the last for core resets of
  at least two cycles (*Proofs of the survivors of seeds 1, 3 and 4*).
* ``~preempt`` dropped in ``peek`` changes an output, but only within what
  the specification allows (a retransmission's read may start during our
  own ACK frame).
* ``<=`` for ``<`` in the new check is equivalent, since a freed index's
  offset is 62 or 63 while at most one number is outstanding.

The draining slot and scan mode
-------------------------------

Two survivors of seed 1 were visible but untested. With ``release_start``
inverted for ``drain_slot`` (mutant 102), ``drain_slot`` follows the new
release's slot during a drain, so the slot still draining takes writes
against receive rule 5 (``make show-release-slot`` shows it at the unit).
The predictor accepts either outcome there once the host has taken 24
beats of the release. ``cases`` now sends two subframes h and h + 1, lets
the host stop a few beats before the end of h so that the release of
h + 1 starts, and then lets the peer send h + 2 to h + 64. RX_STATUS must
show head h + 2, RX_DROPPED must rise by one and RX_SUBFRAMES by 62, and
the ACK must leave bit 62 (h + 64) clear. On a copy of the mutant the case
fails at the ACK::

    BENCH FAIL: cycle 23281: ACK on the draining slot has SSN 133 bitmap 7fffffffffffffff, expected SSN 133 and bit 62 clear

With ``scan_clk`` stuck at 1 at pin A1 of ``u_core_clock_mux`` (mutant 15)
the core domain has no clock in scan mode. No run set ``scan_mode``, so the
new run ``scan_capture`` holds it at 1 from time 0 with ``scan_en`` at 0 and
drives ``scan_clk`` as a copy of ``reg_clk`` at 40 ns. It reads the
registers at their reset values during and after the core reset, checks
that the close beat is offered after it, and writes and reads back two
registers. In Verilator, where every flop starts at 0, the mutant reads
RX_STATUS as 0 where 0x1000 is due. The four-state simulator gives the core
one edge as the mux output leaves X, which applies the reset, so there the
reads pass and the run fails on the close beat::

    BENCH FAIL: cycle 44: scan mode: read of 018 gives 00000000 (response 00), expected 00001000
    BENCH FAIL: cycle 110: scan mode: close beat not offered after the core reset (valid 0 start 0 end 0 data xxxxxxxxxxxxxxxx)

Because a run now toggles ``scan_clk``, release 1.2's design file gives it
``period_ns`` = 40.0, which the sign-off's bench check asks for.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--only bench,coverage,mutants``
     - Before (``2b6e1e1``)
     - After
   * - Bench runs, simulation time in Verilator
     - 11, 1.23 s
     - 12, 1.30 to 1.63 s
   * - Lines and branches covered
     - 99.74 % and 98.07 %
     - 99.74 % and 98.07 %
   * - Default draw, all and control
     - 30 of 30, 20 of 20 (recorded above)
     - 30 of 30, 20 of 20
   * - Seed 1, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Seeds 2, 3 and 4, all
     - not run again
     - 30, 30 and 29 of 30
   * - Seeds 2, 3 and 4, control
     - not run again
     - 19, 19 and 20 of 20

The survivors left in seeds 1 to 4 are those listed above. The run times
vary with the load of the machine, and ``cases`` grew from 226 to 266 us
of simulated time and ``scan_capture`` takes 4 us. Gate-level simulation
of the two new checks on the synthesized and routed netlists was not run.

What failed or went unchecked
-----------------------------

* The clock-tree check fails as on releases 1.0 and 1.1 (``core_clk`` skew
  0.211 ns, insertion 2.006 ns, ``reg_clk`` 1.934 ns at the slow corner).
* The cones cut by logic rest on random patterns, and sign-off's equivalence
  and RTL checks of the routed netlist are what prove them. Both passed.
* The utilization check reads release 1.0's floorplan, as for release 1.1.
* The stage's handling of new flops (clock leaves, chain joins) ran only on
  the first form of the patch, whose layout missed timing and was never
  signed off. Release 1.2 adds no flop.
* DRC ran without the density check, as for every release.
