=========================
Cheddar-MAC design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets, and reported only faults they could show. The first review gave
findings 1 to 12. The second review, of the plan as fixed, gave cases R2-1 to
R2-6. The two protocol models then found three faults in the rules as fixed,
M1 and M2 in the frames exchanged by the two ends and P1 in the pipeline of
the transmit window. Each fix is now part of the specification. Known limits
of the design found later are listed in rows starting with L. Bench runs
are named by their ``test=`` plusarg, and the two protocol models by their
titles. Later work that changes the architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A peer aggregate is arriving while the host offers a subframe, so its
       header waits at the PHY port. The PHY holds ready low while it
       receives, and the block ack can only follow our data frame, 34 to 2,176
       cycles after the last received beat against a limit of 10. A host beat
       accepted just before also misses the 6-cycle bound.
     - Serious
     - The link is half duplex. An unaccepted first beat may be withdrawn or
       replaced, and from ``phy_rx_start`` until the answering ACK's last beat
       is accepted no data frame starts and ``host_tx_ready`` is low.
     - ``test=host_stall``, and ``ack_turnaround_cycles`` in every run
   * - 2
     - With a fast host the receiver has delivered 0 to 61 when the ACK is
       taken, so it says SSN 62 with bits 0 and 1. A transmitter that frees
       only set bits resends 0 to 61 forever. With a slow host the ACK is
       SSN 0 with all bits set, and a transmitter that counts acknowledged
       subframes sends 64 to 127 into slots that still hold 0 to 63.
     - Serious
     - The window rules. Every number before the SSN is acknowledged, base is
       the latest accepted SSN, new numbers are issued only within WINDOW of
       base, bits apply by sequence number, and a probe goes when the window
       is closed and nothing is unacknowledged.
     - "Link message model", ``test=host_stall``, ``test=acks``
   * - 3
     - Subframe 0 is lost, 1 to 7 are parked, and the ACK is lost. After the
       timeout the resent copy of 5 has a bit error, overwrites the parked 5
       and fails its CRC, but the old mark stays and the host gets corrupt
       data. Also, a header error that the header check misses writes into
       another slot, and a CRC over the data alone then passes.
     - Serious
     - The receiver writes only numbers in [head, head + WINDOW) whose entry
       is clear, and the CRC-32 covers the header.
     - ``test=errors``
   * - 4
     - ``core_rst_n`` alone in mid-traffic sets our numbers and head to 0
       while the peer's are near 2,000 and 1,000. Each side then drops the
       other's traffic as outside its window, for good.
     - Serious
     - Every DATA header carries the sender's base. A receiver whose head is
       not within WINDOW above that base clears its scoreboard and moves its
       head to the base. Subframes in flight across the reset may be lost,
       as the specification states.
     - "Link message model", ``test=resets``, ``test=peer_reset``
   * - 5
     - After one COMMAND write the toggle and its core copy are both 1. A core
       reset alone clears the copy, and the clear fires in the first cycle
       after the reset. A register reset alone clears the toggle, and it
       fires in mid-traffic.
     - Serious
     - The copy follows the toggle in every cycle and has no reset, and the
       command is masked while either reset is asserted.
     - ``test=resets``, ``test=reset_cycles``
   * - 6
     - After a 64-subframe aggregate the window stays closed for about 16
       cycles until the ACK returns, so a whole-run average is
       (64 × 34 + 16) / 64 = 34.25 cycles, and 34.5 at WINDOW = 32, although
       the rate is meant not to change with WINDOW.
     - Serious
     - The rate figures are the spacing of headers inside transmitted
       aggregates and of deliveries inside one received aggregate. The time
       between aggregates is a figure of its own.
     - ``test=workload``
   * - 7
     - The sign-off size check multiplies ``cells`` by 1.5, so 62,000 admits
       93,000 synthesized cells against an estimate of 31,000.
     - Serious, not changed
     - The setting is twice the estimate on purpose, as a ceiling against
       synthesis settings, which alone move the count by half. The target of
       31,000 is held by the first synthesis count and the choice of WINDOW.
       After the first synthesis (19,430 cells) the estimate was corrected to
       the measured count and ``cells`` to 39,000, twice that count.
     - First synthesis run record
   * - 8
     - The SRAM's slow-corner hold is about 1.0 ns on ``A_DIN`` and 0.85 ns on
       ``A_ADDR``, against about 0.36 ns from a launching flop. About 600 pins
       need hold delay, 600 to 1,200 cells that the budgets left out.
     - Minor
     - The hold cells are counted in the cell, area and channel budgets, and
       the flow repairs hold at the SRAM pins with an extra margin.
     - Hold at the SRAM pins at both corners from the clock-tree run on,
       channel congestion at global route
   * - 9
     - The latency figures came from the workload run alone, so a directed
       run that saw 7 cycles would still pass.
     - Minor
     - Every run prints the largest latencies it saw, and the limits bind the
       largest over all runs.
     - Every bench run
   * - 10
     - The host sends three subframes and stops. The third header leaves
       about 30 cycles before the aggregator could know that no fourth
       follows, so a "last subframe" flag cannot be set.
     - Minor
     - There is no such flag. An aggregate ends with ``phy_tx_end`` on a CRC
       beat when no further subframe has been started, and the receiver uses
       ``phy_rx_end``.
     - ``test=host_stall``
   * - 11
     - ``core_rst_n`` falls while the registered ``host_tx_ready`` is still 1,
       so a beat completes at the edge that resets the aggregator. Gating
       ready with the reset input would leave −0.26 ns.
     - Minor
     - A reset aborts the transfer that completes at the edge where it is
       first sampled, and from the next edge on no port of its domain
       completes a transfer.
     - ``test=resets``, ``test=reset_cycles``
   * - 12
     - A 2,244 × 1,403 um core with 20 um all round gives a die of 1.583:1,
       and only the die area was to be checked.
     - Minor
     - The margins are 32 um east and west and 20 um north and south, giving
       2,304 × 1,440 um, and a locked goal holds the die ratio between 1.59
       and 1.61.
     - Placement run, floorplan check
   * - R2-1
     - The ack timer expires while a subframe is still coming in from the
       host, with only part of it in the retry buffer. Queuing it would read
       unwritten beats and send them under a fresh, valid CRC.
     - Serious
     - An entry is marked sent only when the PHY accepts its CRC beat, and
       only sent entries are ever queued.
     - "Window pipeline model", ``test=acks``, ``test=peer_reset``
   * - R2-2
     - Our core resets while the peer's head is 5. We number from 0 with base
       0, which lies inside [head − WINDOW, head], so the peer does not
       resync. It drops 0 to 4 as old and answers SSN 5, which we ignore
       because it lies beyond next, and the link stalls.
     - Serious
     - After a reset the transmitter sends SYNC until it accepts an ACK and
       numbers from the SSN it returns. A SYNC clears the receiver's
       scoreboard and keeps its head, and a fresh receiver adopts the first
       valid base it sees.
     - "Link message model", ``test=peer_reset``, ``test=resets``
   * - R2-3
     - A header with a far base arrives while the receiver is streaming slot
       s to the host. The scoreboard clears, head moves, and a new subframe
       for slot s overwrites it halfway, so the host gets a mixture.
     - Serious
     - Head advances when a release starts, a resync or SYNC leaves the
       release alone, and the released slot takes no writes until the host
       has taken its last beat.
     - "Link message model", ``test=peer_reset``
   * - R2-4
     - A core reset comes in the middle of one of our frames. The PHY has
       accepted its start and waits for an end that never comes, and our next
       frame's start arrives inside it.
     - Serious
     - After each core reset the MAC first offers a close beat (end alone,
       data 0), which closes an open frame and is discarded otherwise.
     - ``test=resets``, ``test=peer_reset``
   * - R2-5
     - Our aggregate ends and the host has more, so we start the next one at
       once. The peer's ACK, due within 10 cycles, finds the half-duplex link
       busy, the timers expire, and both sides retransmit.
     - Serious
     - From the acceptance of our data frame's last beat until an ACK is
       accepted or the ack timer expires, no data frame starts and
       ``host_tx_ready`` is low.
     - ``test=peer_reset``, ``test=workload``
   * - R2-6
     - The receiver has parked 3 to 5 and its ACK marks them acknowledged.
       The receiver then resets and loses them. A transmitter that freed them
       on the bitmap never sends them again, and the receiver waits for 3
       forever.
     - Serious
     - Bitmap-acknowledged entries are kept until the SSN passes them, and a
       later ACK with the bit clear queues them again. A timeout with nothing
       unacknowledged but next ≠ base sends a probe to draw that ACK.
     - "Link message model", ``test=peer_reset``, ``test=acks``
   * - M1
     - We send subframes 0 and 1, and our core resets while the aggregate is
       on the link. The peer marks 1 (0 fails its CRC) and answers with SSN 0
       and bitmap 0b10 before our SYNC goes. Still unsynced, we accept this
       ACK and number from 0. The peer delivers our new 0 and then the old 1,
       and drops our new 1 as outside its window although its SSN already
       covers it, so the new 1 is lost.
     - Serious
     - An ACK that answers a SYNC carries the sync-answer flag (header bit
       19), and an unsynced transmitter accepts no other ACK. Accepting any
       ACK once our SYNC has gone is not enough, because after a corrupted
       SYNC the peer's owed ACK for the old frame still arrives.
     - "Link message model", ``test=cases``
   * - M2
     - Our base is 4095 and next is 1. The peer has parked 4095, and its ACK
       marked it acknowledged. The peer's core resets, and the header of our
       subframe 0 reaches it corrupted. The peer stays fresh but answers the
       frame with its reset head, SSN 0, which lies inside our window, so we
       free 4095 and move base to 0. Subframe 4095 is never delivered.
     - Serious
     - A receiver that is still fresh at the end of a data frame, because no
       subframe of it had a valid DATA header, leaves the frame unanswered
       and counts it in RX_DROPPED. The link is then released at the frame's
       end. A SYNC is always answered.
     - "Link message model", ``test=cases``
   * - P1
     - The ack timer expires and queues 0. In the cycle in which a queue pick
       reads the queued bits, a late ACK with SSN 1 arrives, because the
       PHY's delay exceeds ACK_TIMEOUT. The ACK frees 0 in the next cycle,
       in which the pick commits the header of 0, so we retransmit a number
       outside [base, next).
     - Serious
     - No queue pick starts in a cycle with ``rx_ack_valid`` or with an ACK
       write pending, and waiting for ack ends with the ACK write, so a pick
       sees the queued bits one cycle after the write.
     - "Window pipeline model", ``test=cases``

   * - L1
     - A DATA header arrives with a corrupted base field and a header check
       that still passes, which happens for about one in 256 header errors
       of four bits or more that the PHY does not flag. The receiver takes
       the base as outside its window and resyncs at the CRC beat, although
       the CRC-32 then fails. A base far from head is undone by the next
       header, which resyncs back to the true base, so subframes already
       delivered can be delivered again. A base just ahead of head is not
       undone. With head 100 and a corrupted base of 105, the true base 100
       lies within the window behind the new head and subframes 100 to 104
       are refused. The first ACK with an SSN of 105 or more that the
       transmitter accepts frees them, so they are never delivered. A
       partial subframe with such a header could also be written over a
       parked subframe, since the slot's mark was not consulted when the
       header would move the window.
     - Serious
     - Fixed before RTL freeze: adoption and resync of receive rule 4 apply
       only when the subframe's CRC-32 passes, and the write decision always
       consults the current marks.
     - ``test=errors`` sends a base five ahead of head with a failing CRC,
       on a whole subframe and on a cut one over a parked subframe; both
       fail on the RTL before the fix

Every counterexample that the two protocol models found is replayed by the
bench run ``test=cases``.

Release 1.1
===========

The change of release 1.1, the register ACKS_IGNORED, was reviewed the same
way before its RTL patch was written. The reviewer had the requirements, the
specification and the change, and worked through an ignored ACK meeting a
COMMAND clear, an ACK in the first cycle after a core reset, an ACK during a
register reset alone, the read across from the core domain while the count
changes, back-to-back ACKs and the ACK after the one that syncs. No case
found a miscount. The rows give what the documents lacked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change adds 34 flops and a clock gate to the routed layout, where
       every flop must be a scan flop on one of eight chains. The plan said
       neither how they are scanned nor which chain grows, so they could be
       left off the chains while the shift simulation still passed.
     - Medium
     - The specification ("Releases") makes them scan flops at the head of
       the 119-flop chain on ``scan_in[6]``, which becomes 153 long, and the
       gate takes ``scan_en``.
     - The scan chain check and shift simulation of ``make signoff`` on the
       ECO's layout
   * - E2
     - A driver reads 0 at 0x048 and cannot tell a release 1.0 block, where
       the address is unmapped, from a release 1.1 block that ignored no ACK.
     - Low
     - The change may not touch another register, so the ID stays. The
       specification says that software takes the release from the chip's
       revision.
     - Not testable in the block
   * - E3
     - The plan named three units, but the event and the count also run
       through the top level.
     - Low
     - The specification names the top level as the fourth place changed.
     - The RTL patch, and every bench run
   * - E4
     - The split between ACKS_RECEIVED and ACKS_IGNORED rested on the
       window's internal state. A new subframe numbered around the ACK moves
       next, and decides the count of an ACK with SSN − base = next − base +
       1.
     - Low
     - The interface gives the edges in port terms: the ACK is judged two
       edges after its ``phy_rx_end`` beat, and next includes subframes whose
       first host beat was accepted up to the edge after that beat.
     - ``test=acks``: an ACK from an older window, two ACKs back to back,
       and an ACK one past next against a host beat at its end edge and the
       two edges after. ``test=cases``
   * - E5
     - With no latency from an ACK to its count, a bench could not place an
       ACK against a COMMAND clear, and the sum of the two counts had no
       starting point.
     - Low
     - The interface gives the fifth edge after the ``phy_rx_end`` beat, the
       clear winning at that edge, and the sum since the last clear or core
       reset.
     - ``test=axi`` sweeps a clear across one ACK's increment, accepted and
       ignored, and predicts the result at every offset from these edges
   * - E6
     - A COMMAND write completed one ``reg_clk`` edge before a register
       reset does not fire, which breaks the two-cycle promise, and one
       completed two edges before fires but may lose its B response. This
       holds for every counter since release 1.0.
     - Low
     - The interface states both boundaries. The RTL is unchanged.
     - ``test=reset_cycles``: a register reset at the register edge after the
       completing edge cancels the clear, and a later one lets it fire. The
       lost B response is not checked
   * - E7
     - If ``ack_ignore`` had no reset, an ignored ACK judged in the first
       cycle of a two-cycle core reset would leave ACKS_IGNORED at 1 after
       the reset.
     - Low
     - The specification makes ``ack_ignore`` a reset flop like
       ``ack_apply``.
     - ``test=reset_cycles`` (two-cycle core resets at random points of the
       traffic). No run aims at that exact cycle
   * - E8
     - ``ack_ignore`` added to the window's busy or timer-restart terms for
       symmetry would delay the timer, the queue pick and new subframes by a
       cycle, which the ports would show.
     - Low
     - The specification says that ``ack_ignore`` feeds the counter alone.
     - The ECO's comparison of the two synthesized netlists, register by
       register, finds only ``axi_rdata[31:0]`` changed besides the new
       cells, and every release 1.0 run passes on release 1.1
   * - L2
     - Found by the bench work for release 1.1, in RTL that release 1.0
       already has. A valid ACK frees a subframe whose first host beat has
       been taken but whose CRC beat the PHY has not accepted, here ACK SSN
       209 two edges after subframe 208's first beat. Transmit rules 3 and 5
       then want 208 gone from the window, but at the next ACK the MAC
       retransmits 272 (208 + 64) with base 209 and nothing outstanding. An
       honest peer cannot acknowledge a subframe that was never sent, so it
       takes a stale or false ACK that passes both CRCs.
     - Medium
     - Closed in release 1.2. The CRC beat sets the entry only while the
       number is in [base, next), and an ACK applied at the same edge clears
       it (specification, transmit rule 3 and "Release 1.2"). Releases 1.0
       and 1.1 keep it as their erratum
     - ``test=ack_in_flight`` of release 1.2's bench.
       ``make check-eco-ack-frees-unsent`` requires it to fail on 1.0 and
       1.1 and to pass on 1.2. The window pipeline model finds it with the
       CRC beat rule of 1.0 and 1.1 and passes with 1.2's

Release 1.2
===========

The change of release 1.2, the fix of row L2, was reviewed twice once its
RTL patch had been drafted, each time by a reviewer who had no part in it
and had the requirements, the specification and the change. Both worked
the ACK through a subframe in flight edge by edge: applied before the
first host beat is counted, at a middle beat, at the edge at which the PHY
takes the CRC beat, at the edge at which that beat writes the entry and at
the edge after, with a retransmission queued and with none, with 64
outstanding, across the wrap from 4095 to 0, as the ACK that syncs (while
synced and while unsynced), in the first cycles after a core reset and
during a register reset alone. The fix left the entry clear in every case,
release 1.1 failed every freeing case, and runs with an honest peer gave the
same port streams on both releases. No other write was found that sets an
entry for a number that base has passed. An ACK applied at the edge of the
first host beat cannot occur, because ``host_tx_ready`` stays low from the
edge that samples the ACK's ``phy_rx_end`` beat until the window has applied
it. The first review had the first form of the patch, which checked all 12
bits of the number. Rows G1 to G7 are its findings, and G8 and G9 are the
second review's, of the patch as changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 12-bit check reads the upper bits of the number that the CRC beat
       carries. Release 1.1 reads only its index, so synthesis had dropped
       twelve flops of ``mac_tx_mux`` (``crc_seq`` and ``subframe_seq``
       [11:6]), which came back: 3,516 registers became 3,528, which the
       ECO would have had to add to the chains.
     - Medium
     - The check compares only the index, which is enough because the
       number WINDOW higher is never issued while the subframe is in flight
       (specification, "Release 1.2").
     - The ECO's comparison of the synthesized netlists finds no new
       register and only ``u_tx_window.sent[63:0]`` changed
   * - G2
     - The netlist comparison that picks the ECO's cones ends without a
       verdict, because no run from reset reaches a freed subframe in
       flight. Release 1.1's compare step stops there, so the ECO would have
       left the fix out of the layout.
     - Medium
     - The compare step takes such a verdict when every other point is
       decided and lists the changed registers, and the ECO's own equivalence
       check proves the final netlist against the patched RTL's.
     - The ECO's compare and cone steps (run record of release 1.2), and the
       sign-off's ``equiv`` and ``rtl`` checks of release 1.2
   * - G3
     - The 12-bit check estimated −1.114 ns at synthesis on the 64
       ``sent`` entries (a mux on ``ack_apply``, two 12-bit subtractions and
       a fan-out of 64), where release 1.1 has +0.069 ns. The ECO can size
       such a path but not rebuild it.
     - Medium
     - The index-only check of G1 estimates −0.177 ns.
     - Setup of release 1.2's sign-off at the slow corner
   * - G4
     - The interface gave a later subframe of a frame the base after the
       edge at which the previous subframe's last data beat leaves the data
       path. The RTL takes the header at that edge, with the base after the
       edge before. It takes a PHY that delivers an ACK inside an open frame
       to tell the two apart.
     - Low
     - The interface says "the edge before the one at which".
     - The header base check of release 1.2's bench, on every header. The
       boundary edge itself is not reached through the ports
   * - G5
     - The interface said that releases 1.0 and 1.1 retransmit the number
       plus 64 at a later timer expiry. Usually the next accepted ACK queues
       it first, with its bitmap bit clear.
     - Low
     - The interface says "at the next ACK or timer expiry".
     - ``make check-eco-ack-frees-unsent`` on 1.0 and 1.1
   * - G6
     - The window pipeline model let the peer send only honest ACKs, so it
       passed with the old CRC beat rule as well as the new one.
     - Low
     - The model sends ACKs with any SSN at any cycle and holds the subframe
       in flight. ``make model`` also runs the old rule and requires it to
       fail on the entry invariant.
     - ``make model``
   * - G7
     - Nothing built, simulated or signed off release 1.2, and the only run
       that sent the L2 ACK accepted either header base.
     - Low
     - The ECO stage serves any release, with release 1.2's patches, bench,
       sign-off configuration and targets.
     - ``make signoff``
   * - G8
     - At WINDOW = 32 releases 1.0 and 1.1 retransmit the number plus 32,
       where the interface and the patch's comment said plus 64.
     - Low
     - Both say WINDOW.
     - A review run at WINDOW = 32. The bench runs at 64 only
   * - G9
     - With a PHY that breaks its contract and delivers an ACK inside our
       open frame, a retransmission that the mux has already taken from the
       queue is still sent after the ACK frees it, outside [base, next), on
       every release.
     - Low
     - Fixed in release 1.4, in metal with release 1.3's spares: at the
       edge the window applies such an ACK, a taken retransmission that is
       loaded or whose header waits in the data path is dropped, and the
       ACK queues it again if it stays unacknowledged; behind a
       retransmission still in the retry buffer the drop is owed on a spare
       flop (specification, "Release 1.4"; the rows from I1). Releases 1.0 to
       1.3 keep it. A frame that the drop leaves with nothing to follow is
       ended with the close beat (row I7).
     - Release 1.4's bench run ``ack_in_open_frame``, and ``make
       check-eco-ack-in-open-frame``, which requires it to fail on 1.0 to
       1.3 and to pass on 1.4

Release 1.3
===========

The plan of release 1.3 (specification, "Release 1.3") was reviewed by a
reviewer who had no part in it and had the requirements, the specification
and the plan, with release 1.3's layout before fill, the fill stage's trial
on release 1.2's layout and the timing with that fill. The review worked fill
beside the window's range check and the ACK frame's CRC, beside the clock
wires and the SRAM buses, over the SRAMs and at the block's edge (with the
kit's generator run over a small chip that holds the filled block), capture
hold from the core to the register domain, back and into the SRAMs, a
counter bit, a compare bit and a read mux bit built from the spares, and the
goals. The plan was written while the spares were placed, and the review
came before the fill and sign-off of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The kit's density deck leaves 19 markers on the filled trial: the
       global minima of Activ, Metal1 to Metal5 and TopMetal2, and the
       800 um windows of Metal1, Metal2, Metal3 and Metal5 over the logic
       (lowest 23.0% on Metal2 against 25%).
     - High
     - TopMetal2 now passes, by passes of the generator's top-metal step on
       shifted copies (26.0%). The others stood in ``signoff/pending`` after
       the review (run X7); they are closed since: the generator's Metal
       step runs at the 0.45 um of its dialog, and decap cells stand in the
       rows in place of fillers (rows H13 and H14).
     - Sign-off's ``drc`` with density on release 1.3 (run X9), and
       ``density.txt`` of the fill stage (run F6)
   * - H2
     - The scan chain check counts the 22 spare flops as scan flops on no
       chain and fails on release 1.3 (3,516 of 3,538 on a chain).
     - High
     - A flop whose clock net is driven by a tie cell is a spare and is
       counted apart. The specification and the integration notes say that
       spare flops are off the chains.
     - ``make eco-checks-1.3`` (scan chains), and its self-test on a cut
       chain
   * - H3
     - A fix of the window's range check, the worst path, from the
       ``mac_tx_window`` group: that group is about 210 um from the
       compare's last gate, and 230 um of wire there alone costs about
       0.25 ns, more than the path's slack with fill.
     - Medium
     - The specification states that a fix on a path with less than about
       0.5 ns of slack needs a spare within about 100 um, which the groups
       do not promise. More, smaller groups are left to a later layout.
     - Not tested; stated as a limit of the spares
   * - H4
     - The plan gave 1.5 and 2.0 um as fill's distance from wires. Those are
       the gaps between fill squares. Fill keeps 0.42 um from wires, and the
       integration notes' 0.14 ns per 10% underestimates the cost on the
       worst path about threefold.
     - Medium
     - Distances corrected, and the timing with fill is the project's
       extraction rather than the scaling rule.
     - ``make eco-fill-checks-1.3``
   * - H5
     - The chip's own fill run over the filled block added 67,322 shapes
       inside it, over the SRAMs on Metal4 and in the pin bands among them.
     - Medium
     - The integration notes ask the chip to draw a no-fill rectangle over
       the block on Activ and on every metal, which the generator honours.
     - ``make check-fill-chip-1.3`` and its ``-broken`` twin
   * - H6
     - The nets-rerouted goal of 658 assumed two reroutes for each changed
       net. Routing the spares alone rerouted 377 nets, 3.8 for each new
       net, which leaves room for about 37 repair cells, not the 115 that
       the cells-added goal allows.
     - Medium
     - Bound derived from the measured ratio: 1,316 (specification, "ECO of
       release 1.3").
     - Sign-off's ``goals`` on release 1.3
   * - H7
     - The plan gave 1,000 um² for the spares. One group covers 457 um²,
       the eleven 5,030 um² (1.1% of the cell area), which sign-off's cell
       area shows exactly.
     - Medium
     - Figure corrected.
     - Sign-off's ``placement`` on release 1.3
   * - H8
     - Fill moves Metal3's capacitance in the layer RC fit from −5.2% to
       −9.0% against the 10% limit, and the chip's fill on top to −9.6%.
     - Medium
     - Stated in the specification. No fill part is added to the RC table
       while the fit stays within its limit.
     - ``make eco-fill-checks-1.3`` (layer RC on the filled extraction)
   * - H9
     - The TopMetal2 check reads only drawn TopMetal2 (134/0) and so
       ignored the fill.
     - Low
     - It reads TopMetal2 fill (134/22) too. No fill square runs 50 um
       beside a wide strap.
     - ``make eco-checks-1.3`` (TopMetal2) and ``make checks-selftest``
   * - H10
     - A spare flop holds ``RESET_B`` low, and the group has no tie-high
       cell, so a fix that uses it needs a 1 from elsewhere.
     - Low
     - The specification says that a spare inverter of the group on its tie
       net gives the 1.
     - Not tested
   * - H11
     - ``scan_en`` is held by case analysis in every sign-off mode, so its
       fall ahead of the first capture edge is never timed by sign-off.
     - Low
     - The specification gives the flow's timing of it (4.35 ns of input
       delay against the core clock, met) against the 40 ns that the
       tester allows.
     - The ECO's final timing report
   * - H12
     - Sign-off's capture figures are those of shift, from the same input
       port paths, and say nothing of the block's internal paths.
     - Low
     - The specification quotes the internal capture hold figures (core to
       register +0.360 ns, register to core +0.202 ns, SRAM inputs
       +0.138 ns).
     - The reviewer's timing of release 1.3 before fill

The review found capture sound: no path is untimed or needs an exception
beyond the two case analyses, clock gates and SRAM enables are timed as in
func, and ``core_clk`` and ``reg_clk`` reach only the unselected mux inputs.
Setup with fill is met on the worst paths (+0.132 ns with the block's fill,
+0.129 ns with the chip's fill added), hold moves from +0.055 to +0.062 ns,
fill stays at least 2.42 um from the clock wires, off the SRAMs on Metal1 to
Metal4 and out of the pin bands, the spares' ties drive 8 pins each,
equivalence holds on every register, and a rewire of the spares changes
only metal, vias and the fill near them.

Rows H13 to H16 were found after the review, by the runs that closed H1,
not by the reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H13
     - The generator in batch mode lays its fill 1.5 um (Metal1, Metal2) and
       2.0 um (Metal3 to Metal5) apart and leaves every metal under the
       kit's 35%; its dialog, which takes smaller distances, shows only with
       a main window.
     - High
     - ``flow/fill_distances.rb`` stands in for the dialog's widgets and
       gives 0.45 um; the generator runs unchanged from the PDK. The script
       fails if no dialog is asked.
     - Densities of run F6; sign-off's ``drc`` (run X9)
   * - H14
     - Activ fill cannot enter a row (3.4 um squares, 1.0 um from the NWell
       edge inside each 3.78 um row), so Activ stays at 33.0% against 35%.
     - High
     - The ECO stage puts ``sg13g2_decap_4`` in filler slots where its
       Metal1 clears the routed Metal1 by 0.25 um (136,188 decaps):
       Activ 36.8%, Metal1 41.0%.
     - Sign-off's ``routing``, ``lvs`` and ``drc`` (run X9)
   * - H15
     - The dense fill costs long, weakly driven paths: the range check fell
       to −0.028 ns (trial FT1), and with a keep-out only from paths under
       0.6 ns the register read paths lost up to 0.58 ns, so the ECO's
       checkpoints missed the timing with fill by 0.262 ns (run FC2).
     - High
     - The stage keeps fill 2.0 um from the wires of every path under
       2.0 ns, on their layer and those beside: worst path +0.208 ns,
       checkpoints within 0.176 ns (run FC3). The RC table and the stage
       margins gain fill's part.
     - ``make eco-fill-checks-1.3`` and ``make eco-checks-1.3`` (run FC3)
   * - H16
     - Decaps are spacer cells: an ECO's ``remove_fillers`` takes them out,
       and the stage puts back only the set-up's fillers, so a release on
       top of release 1.3 would lose them and fail density again.
     - Medium
     - Not fixed: a later release must set ``ECO_DECAPS`` too (flow
       document, "ECO stage"; release notes, "Known limits").
     - Nothing yet; no release starts from release 1.3

A second reviewer with no part in the plan then reviewed its changes (rows
H13 to H16, the dialog stand-in, the keep-out from near-critical nets, the
decaps and fill's part of the RC table) on the build of run X9, measured
every decap's Metal1 clearance on the GDS (nearest 0.255 um), recomputed the
densities and the decaps' power, and tried the dialog stand-in on altered
copies of the kit's macro. It confirmed H16 and found these:

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H17
     - The layer RC check of a filled layout adds a fill part measured on
       that same layout, so it returns the unfilled error and would pass
       any fill, F4's too (Metal3 −6.9%, Metal4 −5.5%). No stage uses the
       part.
     - Medium
     - The check measures the part again (filled over unfilled fit) and
       fails beyond 2 points a layer; F4 would fail on Metal4. The flow
       document says that no stage uses the part yet, and that the table
       alone reads −14.8% on Metal3 against the filled extraction.
     - ``make eco-fill-checks-1.3`` and its selftest (case
       ``other_fill_part``)
   * - H18
     - A later ECO on release 1.3 loses the decaps (H16), and so would the
       specification's repair on the filled layout.
     - Medium
     - As H16: not fixed, listed in the release notes.
     - Nothing yet
   * - H19
     - The keep-out takes one path an endpoint and the nets that cells
       drive: with up to 50 paths an endpoint, 14,661 of 16,464 paths under
       2.0 ns have a net outside it (``header_accept``'s worst path moved
       to one with 5 of 39 nets exposed, +0.387 ns), and input ports' nets
       are never in it.
     - Low
     - Not changed in release 1.3, since fill costs the 500 worst endpoints
       at most 0.10 ns; listed in the release notes. A later fill should
       take every path under the bound and the ports' nets.
     - Run FC3
   * - H20
     - The documents call the grounded-fill extraction pessimistic without
       qualification; for hold it is optimistic (func fast +0.055 to
       +0.067 ns), and the hand-off views come from it.
     - Low
     - The documents say it bounds setup only, and quote the unfilled hold
       as the bound.
     - Documents
   * - H21
     - The dialog stand-in matched the fields by count only, and a value
       that is no number became 0 and was raised to 0.42 um in silence.
     - Low
     - ``flow/fill_distances.rb`` checks the labels ``M1 Distance`` to
       ``M5 Distance`` and that each value is a number of at least
       0.42 um.
     - Runs with ``0.40,abc,…`` and with four distances fail (run record)
   * - H22
     - The flow document gave ``FILL_CRITICAL_SLACK`` 0.6 ns, the make file
       2.0 ns; a comment claimed the clock pin's net; an unused set in
       ``flow/decap_select.py``.
     - Low
     - Corrected.
     - Documents

Release 1.4
===========

The plan of release 1.4 (specification, "Release 1.4") was given to a
reviewer who had no part in it, with the requirements, the specification,
the interface, the RTL patch, the gate plan and the trial layout, and
rechecked the plan as changed by rows I1 and I2. Rows I1 to I6 were found
by the runs of release 1.4 while the review went on, and are listed first;
the review's findings are rows I7 to I9. The review also worked, and found
holding on the final plan: the ACK at 240 positions around a six-retransmission
frame with five kinds of ACK and three PHY behaviours (no freed or
acknowledged header beyond the interface's two beats; release 1.3 sends one
in 96 of 1,200 runs with a stalling PHY), a number the ACK leaves
unacknowledged sent again with the new base, an ACK after the timer, a core
reset from R + 2 to R + 8 with the owed drop set, a retransmission behind a
new subframe, no peeked retransmission dropped, the routed netlist's port
streams equal to the RTL's in 2,400 runs, the spare flop on chain 1 with
its scan shift and hold, the timing table within 50 ps, a spare from
``mac_tx_window``'s group failing the ``m_present`` chain by its distance,
the masks by an XOR of its own, and the goals.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The first plan aborted a loaded retransmission at the apply edge.
       The retry buffer reads idle once it has issued a retransmission's
       last read, so the next one can be taken while up to seven beats of
       the one before are still queued or in flight, and the abort empties
       the queue: the earlier retransmission lost its last beat and the
       later one's header took its place.
     - High
     - The drop is made at once only while no retransmission streams, and
       otherwise owed on a spare flop until the earlier one's last beat has
       loaded.
     - ``ack_in_open_frame`` (run X10 failed, X12 passes)
   * - I2
     - Release 1.3's gates give a retransmission read's start priority over
       the abort, which was free while the old abort could not meet a
       start. The new abort meets one in states no run reaches, so
       sign-off's equivalence found ``retx_loaded`` and ``reading``
       different.
     - Medium
     - The patched RTL lists the start first in both registers, which
       changes nothing reachable.
     - Sign-off's ``equiv`` and ``rtl`` (run X12)
   * - I3
     - The ``[frozen]`` table listed Metal1 to Metal5 under ``layers``,
       which sign-off reads as the layers to hold, so every changed wire
       failed.
     - Low
     - ``layers`` names the top metals and their vias; ``base_layers``
       holds the rest.
     - Sign-off's ``frozen`` (runs X10, X12)
   * - I4
     - A fill stage that ran every step changed TopMetal1 fill (83 shapes)
       through the keep-out of new critical Metal5 nets, and one that kept
       fill off all of 1.4's critical nets changed fill far from the patch.
     - Medium
     - The fill of a metal-only release keeps the device and top-metal
       fill of the release before, and the keep-outs of the release before
       plus the critical nets whose wires changed.
     - ``make check-eco-masks-1.4`` with its fill reach (run F10)
   * - I5
     - With a PHY fault only, an ACK that arrives at a subframe boundary
       can end the aggregate while a retransmission is still queued,
       because the pick waits for the ACK; transmit rule 8 assumes that
       cannot happen.
     - Low
     - None in metal; the bench accepts it as release 1.2's did, and the
       release notes list it.
     - ``ack_in_open_frame``
   * - I6
     - The interface's port rule lets a freed header go as the second beat
       after R + 3. Releases 1.0 to 1.3 can send a header that was still in
       the data path at R + 3 there, so the bench tells that case from the
       fix only for an acknowledged number.
     - Low
     - None; the bench's other positions fail on 1.0 to 1.3, and the
       release notes list it.
     - ``make check-eco-ack-in-open-frame``
   * - I7
     - A drop after the CRC beat ahead went without end leaves the frame
       open without bound when the ACK freed every number and the host
       sends nothing: the ack timer does not run while our frame is open,
       nothing is queued, and our ACKs and SYNC answers start only between
       frames. With the PHY always ready (retransmission 4094 taken at edge
       280, R = 282, the CRC beat of 4093 without end at 285, the drop at
       286), ``phy_tx_valid`` stays low up to edge 20,000, where release 1.3
       sends 4094 and closes the frame at 321. 10 to 20 of 1,200 runs per
       PHY behaviour.
     - High
     - The mux ends such a frame with the close beat. Dropping only while
       a beat of the subframe ahead is still in the data path was rejected,
       because it lets a freed retransmission go in some positions (16 of
       1,200 runs with a stalling PHY in the review's RTL trial). In DATA,
       with the data path empty between subframes and nothing certain to
       follow, the host is stopped; once it cannot be open the state goes
       to CLOSE, and the flop ``closing`` makes the close beat's acceptance
       the end of our data frame (specification, "The fix"). Eleven more
       spares, one of them a flop on chain 1.
     - The run ``ack_in_open_frame``, whose cases with no further
       subframe require the frame's end within a bound, and ``make
       check-eco-open-frame-ends``, which requires that to fail on the
       first form and to pass. Every bench run fails on a close beat inside
       a frame where the PHY delivered nothing
   * - I8
     - The plan's fill argument quoted release 1.3's bound of 0.10 ns on
       the 500 worst endpoints; release 1.4's fill costs up to 0.124 ns
       there, and the patch's ``m_data`` path 0.413 to 0.360 ns.
     - Low
     - The specification quotes run FC4's figures; every path still meets.
     - ``make eco-fill-checks-1.4`` (run FC4)
   * - I9
     - The 7-bit compare argument said "at any later time"; it holds only
       while the retransmission is loaded or in the data path, when no new
       number is issued.
     - Low
     - Wording corrected; the compare is not used.
     - Documents

The fix of row I7 (specification, "The fix", the frame's own end) was
reviewed by a second reviewer who had no part in it, with the requirements,
the specification, the interface, the RTL patch, the gate plan and the
layout of run M5. The review worked, and found holding: the I7 case with a
ready and three stalling PHYs (the close beat accepted from R + 7 to
R + 10, the first form still open past edge 3,000), a host offering a
subframe from R − 12 to R + 40 (no host beat accepted between the drop and
the peer's ACK or the timer, each subframe sent once with its number), a
SYNC, data or garbage frame inside ours in 2,892 runs (never a close), a core
reset from R to R + 14, one ``tx_data_end`` for each data frame and the timer
restart at the close beat's acceptance, ``end_pending`` low through about
290,000 edges of honest bench runs, the project's equivalence tool proving
the netlist equal to the patched RTL (and rejecting a broken copy), every
spare pin left on a tie-low net, the next state's bits 0 and 3 low whenever
``close_now`` holds but for a withdrawn start (IDLE in gates and RTL alike),
scan shift through chain 1 at 482, the four-state reset check, and the port
streams of the routed netlist equal to the RTL's in 3,214 runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I10
     - Chain 1 is now 482 flops long, the only longest chain, but the
       integration notes, the README and release notes 1.4 still gave a
       scan load of 481 cycles. The scan testbench fails with 481 shifts
       on chain 1 (34 bits wrong), so a test program written from the notes
       would load it wrongly.
     - Medium
     - The documents give 482. Keeping 481 would need ``closing`` on a
       480-flop chain, the nearest 224 um away on another clock leaf.
     - Documents. No check compares the documented length with the
       layout's chains
   * - I11
     - A number that the ACK leaves queued always misses the closed frame,
       because ``close_now`` falls in the cycle after R + 4 while the queue
       search is stale (849 of 849 close decisions in the review's sweeps);
       the documents said it "may". With an ACK of SSN 4093 and bitmap 0 the
       frame closes with six numbers queued, which go after the peer's
       answer (R + 53) or, with that lost, 513 cycles after the close.
     - Low
     - Documents say so, next to row I5; a metal fix would need a spare of
       ``mac_tx_window``'s group and is not worth it for a PHY fault.
     - ``ack_in_open_frame``'s case with the dropped number left
       unacknowledged, which requires it in the next frame
   * - I12
     - Two timing statements of the plan did not match the layout: the hold
       slack at ``closing``'s data input is 0.354 ns from the core reset
       input, not 0.405 ns, and ``end_part`` also loads ``_02454_`` on the
       CRC path, which loses 0.145 ns (state[3] to ``crc_state``), not the
       0.037 ns that the table gave for the CRC.
     - Low
     - The table lists the path through ``_02454_`` and the hold figure is
       corrected; every path still meets.
     - The specification's table, sign-off X13 and the timing with fill

Release 2.0
===========

The plan of release 2.0 (specification, section "Release 2.0") was reviewed
by a reviewer with no part in it, with the specification, the interface, the
integration notes, the flow's scripts and settings, and the layout and
sign-off timing of run R1. Release 2.0's RTL is release 1.4's, so the cases
of an ACK in each cycle around an added stage and of a reset in the cycle of
a moved register do not arise. The review worked, and found holding, the
paths between the two clocks at 8.00 and 16.00 ns (no exception exists or is
needed, and the domains exchange levels and one toggle at the same ratio of
periods as before), shift and capture through the 24 spare flops (each on
its unit's ungated clock, data tied low, reset tied high, no chain
inverted), transmit latency and turnaround at 5 of 6 and 5 of 10 cycles in
the bench at 8.00 ns, a full window of 64 with the retry buffer full (no
count in the RTL depends on the period), the early clock on the clock gates
(it does not reach the gated registers), the spare flops' clock trees and
release 1.4's pins, equal shape for shape.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The integration notes let the chip deliver ``reg_clk`` within
       0.18 ns of ``core_clk`` either way, but on R1 the hold from
       ``u_regs.cfg_ack_timeout[4]`` to ``u_tx_window.timeout_limit[4]`` had
       only +0.131 ns at the fast corner, so an early ``reg_clk`` within the
       notes could miss hold by 0.05 ns.
     - High
     - Release 2.0's constraints add the 0.18 ns to the uncertainty of the
       crossings in both directions (0.44 ns setup, 0.23 ns hold), so the
       flow repairs them and sign-off holds them to the same allowance as
       release 1.4.
     - Sign-off ``slack`` and ``sdc`` of release 2.0
   * - K2
     - The routed repair started a round on hold misses at the fast corner
       only, although hold is also checked at the slow corner, where the
       SRAM inputs bind.
     - Medium
     - Every scene counts for hold.
     - The routed repair's log (``6_eco.log``)
   * - K3
     - The routed repair put decaps back after routing wherever a round left
       a gap (950 new decap sites on R1), where they can break the Metal1
       spacing rule ``M1.b``.
     - Medium
     - Fillers and decaps go back only where they stood before the round,
       and only spacers fill the rest.
     - Sign-off ``drc`` on the filled GDS
   * - K4
     - The routed repair kept resized cells locked through legalisation, so
       an upsized cell could overlap a neighbour, and afterwards freed every
       locked cell by a list of handles.
     - Low
     - A cell whose master changed is freed before legalisation, and the
       statuses are restored by name.
     - ``check_placement`` in each round
   * - K5
     - Only timing was signed off on R1's layout.
     - Low
     - The release is signed off whole, with the project's checks.
     - Whole sign-off X16, and the release run W17 of 2.0 (SIGNOFF PASS on
       1.0 to 1.4 and 2.0)
   * - K6
     - The interface and the integration notes still gave the 115 MHz
       periods, a 482-cycle scan load, a 4.35 ns budget for ``scan_en`` and
       spare cells of release 1.3 alone.
     - Low
     - Both documents give release 2.0's periods, its 489-cycle load, the
       4.00 ns budget and its spare cells beside release 1.4's.
     - ``make check-scan-lengths``, and the documents
   * - K7
     - Times that software sees are cycle counts, so they shrink by 8.00 /
       8.70: the ACK timeout's reset value is 4.10 us instead of 4.45 us,
       its floor 512 ns, and a subframe counter wraps after 19.5 min.
     - Low
     - The interface gives them for release 2.0.
     - Documents
   * - K8
     - The specification's table gave the clock-gate enables over +1.0 ns
       after routing. They have +0.966 ns in the flow and +0.931 ns at
       sign-off, and all meet.
     - Low
     - The table gives +0.966 ns.
     - Documents
   * - K9
     - Global route logged nothing when it left setup repair out.
     - Low
     - It prints the worst slack, the margin and the decision.
     - ``5_grt.log``

Release 2.1
===========

Three faults of release 2.0's RTL, shown at the ports with a PHY that keeps
its contract, are rows N1 to N3. Releases 1.0 to 2.0 all have them, and
release 2.1 mends them. The mends were then reviewed by a reviewer with no
part in them, with the specification, the interface, release 2.1's RTL and
port-level benches of the reviewer's own (rows N4 to N6). The review worked,
and found holding, every path by which a fresh receiver answers (19 frame
shapes, among them a passing subframe one or two cycles before the end
beat, cuts by a new ``phy_rx_start`` and by a SYNC, and RX_DROPPED counted
once), the aggregate bound with an ACK inside our open frame at 36 positions
and with random ``phy_tx_ready`` stalls at WINDOW 32 and 64, the drop at the
bound and the close beat of release 1.4, the slot exclusion of receive rule
4c with releases during a pending subframe, the 12-bit wrap, and 690 random
receive runs at both windows without a corrupted, duplicated or
out-of-order delivery.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - After a core reset and the SYNC exchange, a 34-beat data frame whose
       only subframe has a valid DATA header but fails its CRC beat (or
       carries ``phy_rx_error`` on beat 9) is answered by an ACK with SSN 0.
       A peer whose window spans 0 takes it and frees subframes that our
       host never received. The frame's answer followed every complete
       subframe with a valid DATA header, while ``fresh`` clears only at a
       passing CRC beat.
     - High
     - A fresh receiver answers only a frame in which a subframe with a
       valid DATA header passed its CRC beat, the adoption's own condition.
     - ``test=cases``, case ``fresh_receiver``; ``make check-2.1-repairs``
   * - N2
     - An ACK that frees the subframe whose frame start waits at the port
       (a stale ACK that passes both CRCs) makes room in the window for
       WINDOW more, and the aggregate carries WINDOW + 1 subframes.
       Nothing counted the subframes of an open aggregate.
     - High
     - The mux counts them and ends the aggregate with the WINDOW-th. A
       retransmission already taken for the closed boundary is dropped and
       queued again by the ACK or expiry that ends waiting for ack.
     - ``test=cases``, case ``aggregate_bound``; ``make check-2.1-repairs``
   * - N3
     - Head H marked, no release in progress, and a frame of H with base H
       and H + 1 with base H + 1. H's mark lands as H + 1's header is judged
       against head H, which takes base H + 1 as outside the window. The
       release was held while that header was judged and pending, so the
       resync at its CRC beat cleared H before it was released.
     - High
     - The release is no longer held. The slot exclusion of rule 4c holds
       without it, because a release during a pending subframe takes an
       entry marked before its header, and rule 4c refuses a subframe whose
       entry is marked. A move whose base the releases have reached is
       dropped, so head never moves back.
     - ``test=cases``, case ``marked_head``; ``make check-2.1-repairs``
   * - N4
     - Head 500 releasing with ``host_rx_ready`` held low for 50 cycles,
       then a frame of 501 with base 501 and 502 with base 502. 501 is
       marked, but its release cannot start while 500's is in progress, and
       502's resync at its CRC beat clears it. The host gets 500 and 502 and
       the ACK frees 501 at the peer. The case needs an ACK that was stale
       or corrupted at the peer, as N3 does, and back-pressure. Receive rule
       4b requires this resync as written.
     - Medium
     - Mended in release 2.2: a resync to a base from head up to WINDOW
       past the effective head keeps the marks and skips forward, so the
       marked entries go to the host first (receive rule 4b, changed
       through the protocol model).
     - ``test=cases``, case ``held_release``; ``make check-2.2-repairs``
   * - N5
     - The flag that drops a move once releases reach the base was a cycle
       late. A release that landed on the commit edge let the resync go on
       and clear a later mark (no loss, one retransmission).
     - Low
     - The commit edge's own compare joins the flag.
     - Reviewer's bench
   * - N6
     - That flag had no reset, against the specification's reset rule for
       scoreboard state.
     - Low
     - It is cleared by the core reset.
     - Review of the RTL alone, since no check reads that flop

Release 2.2
===========

Release 2.2 mends row N4 by changing receive rule 4b. The change was
reviewed by a reviewer with no part in it, with the specification, release
2.2's RTL, a bench of the scoreboard, the release unit and the ACK source
against a model of the new rules (120 runs of 500,000 cycles at WINDOW 64
and 32, every mark, skip, ACK and count checked each cycle), directed cases
at the ports, and a closed loop of 400 runs with a peer whose base jumps
ahead as a stale ACK makes it, with lost ACKs, failing CRCs, host stalls up
to 300 cycles and the 12-bit wrap. The first form of the change, in which
any base up to 2,047 ahead of head started a skip, gave row N7, mended
before release 2.2's final layout. With the mend, 200 runs of the closed
loop at WINDOW 64 and 32 delivered every subframe once and in order, where
release 2.1 lost 484 marked subframes in its first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N7
     - A false base more than WINDOW past head (a corrupted DATA header that
       passes both CRCs) started a skip. The skip passed a missing number
       that the peer still held, the peer sent it again under its own base,
       which then lay behind head, and the resync moved head back. The host
       got 102 to 104, then 101, then 102 to 104 again.
     - High
     - A skip starts only for a base from head up to WINDOW past the
       effective head, the furthest the peer's own base can lie after one
       stale ACK. A base further on clears as before.
     - The reviewer's bench (false bases 166, 170, 1,000 and 2,148 at
       WINDOW 64); ``test=errors``, ``test=cases`` and
       ``test=peer_reset``, whose injected far bases showed it
   * - N8
     - The bench's runs reached no skip but those at injected false bases,
       so neither the N4 mend nor the ACK's bitmap mask was checked.
     - Low
     - Directed cases for N4, a gap of unmarked entries, a SYNC during a
       skip and the ACK during a skip, and the predictor on release 2.2's
       rules.
     - ``test=cases``
   * - N9
     - The specification's unit table and ACK timing table still named
       head where the ACK now uses the effective head.
     - Low
     - Both name the effective head.
     - Reading
