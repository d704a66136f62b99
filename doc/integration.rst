=============================
Cheddar-MAC integration notes
=============================

``cheddar_mac`` is handed to the chip as one hard block on IHP SG13G2, with
the PHY on its west edge, the host bridge on its east edge and AXI4-Lite on
its north edge. Every port is registered inside the block, and no path runs
through it from an input to an output. The ports, registers and reset
behaviour are specified in *Cheddar-MAC interface*, and the design in
*Cheddar-MAC specification*.

Unless a table says otherwise, the figures below are from the final layout,
built and signed off from a clean checkout of commit ``24b81a4`` (run W5),
and from the whole sign-off run of that build (run W6). The later sign-off
runs, the release run among them, rebuilt that layout byte for byte, so
their figures are the same.

Release 1.1
===========

Release 1.1 is an ECO on release 1.0's layout that adds the register
ACKS_IGNORED, release 1.2 an ECO on release 1.1's layout that fixes the
transmit window's fault L2, and release 1.3 an ECO on release 1.2's layout
that adds spare cells, capture timing and metal fill, and release 1.4 a
metal-only ECO on release 1.3's layout that fixes design review G9 with 25
spare cells (*Cheddar-MAC release notes*). The outline, the pins and their
order, and every cell of the release before stay where they are, so the chip
replaces the block's views without moving anything around it. Release 1.4
changes only the Metal1 to Metal5 and Via1 to Via4 masks. The figures below
are release 1.0's. Releases 1.1 to 1.4 differ in these:

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Release 1.0
     - Release 1.1 (run X5)
     - Release 1.2 (run X6)
     - Release 1.3 (run X9)
     - Release 1.4 (run X13)
   * - Mean insertion of ``core_clk``, slow, typical, fast
     - 1.770, 1.121, 0.748 ns
     - 1.773, 1.124, 0.751 ns
     - 1.781, 1.129, 0.754 ns
     - not measured; latest arrival 2.009 ns at slow, 3 ps above 1.2's
     - 1.784, 1.131, 0.756 ns
   * - Mean insertion of ``reg_clk``, slow, typical, fast
     - 1.786, 1.141, 0.771 ns
     - 1.800, 1.152, 0.779 ns
     - 1.808, 1.157, 0.781 ns
     - not measured; latest arrival 1.937 ns at slow, 3 ps above 1.2's
     - 1.810, 1.158, 0.782 ns
   * - Scan chains
     - chain 6 holds 119 flops
     - chain 6 holds 153 flops, the 34 new ones first; a load still takes
       481 cycles
     - as release 1.1
     - as release 1.1; 22 spare flops on no chain
     - chain 1 holds 482 flops, ``drop_owed`` and ``closing`` (spares)
       between ``u_tx_mux.state[1]`` and ``state[2]``; a load takes 482
       cycles; 20 spare flops on no chain
   * - Setup and hold slack inside the block
     - +0.375 and +0.040 ns
     - +0.247 and +0.054 ns
     - +0.219 and +0.055 ns
     - +0.215 and +0.055 ns; with fill +0.208 and +0.067 ns (run FC3)
     - +0.210 and +0.055 ns; with fill +0.204 and +0.067 ns (run FC5)
   * - Fill
     - none
     - none
     - none
     - in the GDS (see "Metal fill")
     - in the GDS; Metal1 to Metal5 fill changed within 5 um of the
       changed wires, the rest is release 1.3's
   * - Row fillers
     - fillers
     - fillers
     - fillers
     - 136,188 decap cells in place of fillers (see "Metal fill")
     - as release 1.3

The views of release 1.1 come from ``make eco``, those of release 1.2 from
``make eco-1.2``, those of release 1.3 from ``make eco-1.3`` and those of
release 1.4 from ``make eco-1.4``, with the same file names as release
1.0's. The GDS of releases 1.3 and 1.4 holds the fill, and their SPEF and
Liberty come from the extraction with fill.

Release 2.0
===========

Release 2.0 is the 125 MHz speed grade: ``core_clk`` at 8.00 ns and
``reg_clk`` at 16.00 ns. Its die, pins and pin order are release 1.4's shape
for shape, so its LEF outline and pins equal release 1.4's and the chip
replaces the views in place. Everything inside is new: cells, routing, base
masks, spares, decaps and fill. Its views come from ``make release-2.0`` in
``build/release_2_0/root/build/handoff/``, under the same file names, and its
GDS, SPEF and Liberty hold or come from its fill. The sections below give
release 1.0's figures unless they name release 2.0. Release 2.0 differs in
these (whole sign-off X16, timing with fill FC7):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Release 2.0
   * - Setup and hold slack inside the block
     - +0.478 and +0.012 ns; with fill +0.461 and +0.014 ns
   * - Scan chains
     - stitched anew with its 24 spare flops, the longest 489 flops, so a
       load takes 489 cycles (section "Scan and test")
   * - Spare cells
     - 312, named ``spare_UNIT_CELL_N`` (section "Spare cells")
   * - Row fillers
     - 159,525 decap cells, placed before routing
   * - Power on the workload
     - 34.89 mW at 125 MHz (release 1.4: 31.49 mW at 115 MHz)

The crossings between the two clocks carry the chip's skew in the
constraints themselves: release 2.0's functional constraints add 0.18 ns to
their uncertainty in both directions, so sign-off holds them to the same
allowance as release 1.4's. The table gives the worst register-to-register
crossings of X16's layout with that skew included, and the skew the chip may
add on top of the 0.05 ns of hold uncertainty.

.. list-table:: Worst slack of the crossing paths, release 2.0, func mode, run X16 (ns)
   :header-rows: 1

   * - Corner
     - Setup, core to reg
     - Setup, reg to core
     - Hold, core to reg
     - Hold, reg to core
     - ``reg_clk`` may lag by
     - ``reg_clk`` may lead by
   * - slow
     - 3.539
     - 3.518
     - 0.529
     - 0.536
     - 0.71
     - 0.72
   * - typical
     - 5.209
     - 5.144
     - 0.194
     - 0.275
     - 0.37
     - 0.46
   * - fast
     - 6.113
     - 6.032
     - 0.012
     - 0.135
     - 0.19
     - 0.32

So release 2.0, like release 1.4, needs ``reg_clk`` within 0.18 ns of
``core_clk`` at its pins, either way, at every corner.

Release 2.1
===========

Release 2.1 is release 2.0 with three faults of its RTL mended (release
notes, release 2.1). Ports, registers, periods and cycle counts are release
2.0's, and its die, pins and pin order are release 1.4's, so the chip
replaces the views in place as for release 2.0. The layout is new again.
Its views come from ``make release-2.1`` in
``build/release_2_1/root/build/handoff/``. It differs from release 2.0 in
these (whole sign-off X18, timing with fill FC9):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Release 2.1
   * - Setup and hold slack inside the block
     - +0.400 and +0.016 ns; with fill +0.411 and +0.010 ns
   * - Hold on the crossings between the clocks, with the chip's 0.18 ns
     - +0.030 ns at the fast corner (``u_counters`` to ``u_regs.axi_rdata``),
       so ``reg_clk`` must stay within 0.18 ns of ``core_clk`` as for release
       2.0. The per-corner table above was not measured again
   * - Scan chains
     - stitched anew, the longest 490 flops, and the register tree on chain
       5 (section "Scan and test")
   * - Row fillers
     - 159,748 decap cells, placed before routing
   * - Power on the workload
     - 34.83 mW at 125 MHz

Release 2.2
===========

Release 2.2 is release 2.1 with receive rule 4b changed (release notes,
release 2.2). Ports, registers, periods and cycle counts are release 2.0's,
and its die, pins and pin order are release 1.4's, so the chip replaces the
views in place as for release 2.0. The layout is new again. Its views come
from ``make release-2.2`` in ``build/release_2_2/root/build/handoff/``. It
differs from release 2.1 in these (whole sign-off X21, timing with fill
FC10):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Release 2.2
   * - Setup and hold slack inside the block
     - +0.298 and +0.047 ns; with fill +0.313 and +0.038 ns
   * - Hold on the crossings between the clocks, with the chip's 0.18 ns
     - +0.052 ns at the fast corner (``u_counters`` to ``u_regs.axi_rdata``),
       so ``reg_clk`` must stay within 0.18 ns of ``core_clk`` as for release
       2.0. The per-corner table above was not measured again
   * - Scan chains
     - stitched anew, the longest 493 flops, and the register tree on
       chain 6 (section "Scan and test")
   * - Row fillers
     - 158,264 decap cells, placed before routing
   * - Power on the workload
     - 35.05 mW at 125 MHz
   * - RX_STATUS
     - shows head, which lags the ACKs' SSN while the receiver skips
       forward after a resync

Outline and pins
================

The outline is frozen. The die is 2233.44 × 1394.82 um (ratio 1.601) with
its origin at the south-west corner, and the core inside it is
2169.12 × 1357.02 um (final DEF, run W5). The signal pins sit on the die
edge, and their exact shapes are in the LEF view.

.. list-table:: Signal pins, final DEF of run W5 (pin centres in um along the edge)
   :header-rows: 1
   :widths: 10 34 10 10 36

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span
   * - West
     - ``phy_tx_*`` (``phy_tx_data[63:0]``, ``_valid``, ``_start``,
       ``_end`` out, ``phy_tx_ready`` in)
     - Metal3
     - 68
     - y 556.50 to 672.42
   * - West
     - ``phy_rx_*`` (``phy_rx_data[63:0]``, ``_valid``, ``_start``,
       ``_end``, ``_error`` in)
     - Metal3
     - 68
     - y 786.66 to 894.18
   * - East
     - ``host_tx_*`` (``host_tx_data[63:0]``, ``_valid``, ``_last`` in,
       ``host_tx_ready`` out)
     - Metal3
     - 67
     - y 394.38 to 666.54
   * - East
     - ``host_rx_*`` (``host_rx_data[63:0]``, ``_valid``, ``_last`` out,
       ``host_rx_ready`` in)
     - Metal3
     - 67
     - y 1106.70 to 1178.94
   * - North
     - ``axi_*``
     - Metal2
     - 106
     - x 1930.08 to 2200.80
   * - South
     - ``scan_in[7:0]``
     - Metal2
     - 8
     - x 744.48 to 751.20
   * - South
     - ``scan_out[7:0]``
     - Metal2
     - 8
     - x 1046.88 to 1089.12
   * - South
     - ``core_rst_n``, ``reg_clk``, ``scan_clk``, ``core_clk``,
       ``scan_mode``
     - Metal2
     - 5
     - x 1098.72, 1138.08, 1139.04, 1140.00, 1143.84
   * - South
     - ``scan_en``, ``reg_rst_n``
     - Metal2
     - 2
     - x 1310.88, 1488.48

The three clock pins lie side by side under the gap between the two SRAM
columns of the south band, so the clock trunks run straight up that gap.
The chip should bring its clocks to them from the south. Signals inside the
block use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry its power grid.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Source and relation
   * - ``core_clk``
     - 8.70 ns, 8.00 ns in release 2.0
     - From the PHY's PLL
   * - ``reg_clk``
     - 17.40 ns, 16.00 ns in release 2.0
     - ``core_clk`` divided by two in the chip's clock unit. It must rise
       with every other rising edge of ``core_clk``
   * - ``scan_clk``
     - 40.0 ns
     - From a test pin, used only in scan shift

Insertion delay
---------------

The chip balances its clock tree against the delay from each clock pin to the
block's registers. The mean below is the one the port budgets count from
(midway between early and late arrival, as sign-off takes it). The earliest
and latest are late arrivals, with the 5% derate, at the flops. The SRAM
clock pins of the core tree lie inside the same range.

.. list-table:: Clock insertion delay, func mode, run W5 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Earliest
     - Latest
   * - ``core_clk``
     - slow
     - 3,363
     - 1.770
     - 1.790
     - 1.993
   * - ``core_clk``
     - typical
     - 3,363
     - 1.121
     - 1.127
     - 1.291
   * - ``core_clk``
     - fast
     - 3,363
     - 0.748
     - 0.742
     - 0.880
   * - ``reg_clk``
     - slow
     - 119
     - 1.786
     - 1.887
     - 1.909
   * - ``reg_clk``
     - typical
     - 119
     - 1.141
     - 1.200
     - 1.225
   * - ``reg_clk``
     - fast
     - 119
     - 0.771
     - 0.807
     - 0.835

In shift mode ``scan_clk`` reaches all 3,482 flops through the same trees,
and every figure lies within 10 ps above that of ``core_clk``.

Skew between core_clk and reg_clk
---------------------------------

The block treats ``core_clk`` and ``reg_clk`` as one synchronous pair. Paths
cross between them without synchronizers, and the constraints define
``reg_clk`` as ``core_clk`` divided by two at its own port, with the edges of
both aligned at the two ports. The Liberty views hold no path from register
to register, so the chip's timing cannot see these crossings. Any skew that
the chip adds between the two clock pins comes straight off their slack.

.. list-table:: Worst slack of the crossing paths, func mode, run W5 (ns)
   :header-rows: 1

   * - Corner
     - Setup, core to reg
     - Setup, reg to core
     - Hold, core to reg
     - Hold, reg to core
     - ``reg_clk`` may lag by
     - ``reg_clk`` may lead by
   * - slow
     - 4.296
     - 2.988
     - 0.684
     - 0.443
     - 0.68
     - 0.44
   * - typical
     - 6.019
     - 5.275
     - 0.373
     - 0.283
     - 0.37
     - 0.28
   * - fast
     - 6.953
     - 6.489
     - 0.202
     - 0.186
     - 0.20
     - 0.18

A late ``reg_clk`` eats the hold slack from core to reg and the setup slack
from reg to core, and an early one the other two. The crossings end at the
32 AXI read-data registers of ``u_regs`` and at 348 registers of the core
domain (the counters, the ACK timeout and ``host_tx_ready``). Hold at the
fast corner binds in both directions
(``u_counters.g_counter[4].value[26]`` to ``u_regs.axi_rdata[26]``, and
``u_regs.clear_toggle`` to ``u_counters.clear_toggle_copy``), so the chip
must deliver ``reg_clk`` within 0.18 ns of ``core_clk`` at the block's pins,
either way, at every corner. The slack already includes the clock
uncertainty of the constraints (0.26 ns setup, 0.05 ns hold).

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to their own
clock, so the chip's reset controller must assert and release each one from a
flop on that clock. The clocks must run while a reset is asserted, because
nothing in the block is reset asynchronously. ``core_rst_n`` must be held for
at least 2 ``core_clk`` cycles and ``reg_rst_n`` for at least 2 ``reg_clk``
cycles. The lengths are derived in *Cheddar-MAC specification*, section
"Resets".

Either reset may be asserted alone or both together, in any order. At power-up
both are asserted together and released once both clocks run. Some things
follow for the logic around the block:

* After a core reset the MAC counts the next host beat it accepts as the first
  of a subframe, and a subframe it was delivering to the host is cut short
  without ``host_rx_last``. Subframes delivered shortly before the reset may
  also be delivered again. The host bridge is best reset with ``core_rst_n``,
  or else must restart its streams on a subframe boundary and discard a
  partial subframe. Either way it must tolerate the repeats.
* After a core reset the first beat offered to the PHY is the close beat
  (``phy_tx_end`` alone, data 0), then a SYNC frame. The PHY must accept the
  close beat, which closes any frame left open.
* CONTROL.tx_enable resets to 1, so the MAC takes subframes from the host
  after a core reset without software. Software that wants new subframes
  held back must write CONTROL after every register reset. The MAC still
  synchronizes with its peer and answers it while tx_enable is 0.
* An AXI4-Lite transfer cut by ``reg_rst_n`` gets no response, so the master
  must be reset with it or drop its outstanding transfers.

Port timing
===========

The budgets below are the part of each clock period that the chip may use
outside the block. They count from the mean arrival of the clock at the
block's port registers, so the block's clock insertion delay is part of its
Liberty view. Sign-off checks them in every mode at the slow, typical and
fast corners.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Mode
     - Clock
     - Outside, max
     - Outside, min
   * - ``phy_*``
     - func
     - ``core_clk``
     - 3.5 ns
     - 0
   * - ``host_*``
     - func
     - ``core_clk``
     - 4.35 ns
     - 0
   * - ``axi_*``
     - func
     - ``reg_clk``
     - 7.8 ns
     - 0
   * - Resets, scan ports
     - func
     - own clock
     - 50% of its period
     - 0
   * - Every port
     - shift
     - ``scan_clk``
     - 20 ns
     - 0

For inputs the figure is the latest arrival after the clock edge, and for
outputs the time the outside needs before the capturing edge. The minimum of
0 is for hold. An input may change from the clock edge on, and the outside
may need an output to hold until the clock edge. The block assumes an
``sg13g2_buf_2`` driving each input and a load of 20 fF on each output.

Power
=====

The block has one supply, VDD, and one ground, VSS. The SRAMs' array supply
is tied to VDD inside. The supply pins are the block's horizontal TopMetal2
straps, 27 for each rail, 6 um wide at a pitch of 50.4 um and alternating
between the rails. Each runs from x = 32.16 to 2201.28 um, across the core,
and the chip grid connects to them on TopMetal2. A chip-level TopMetal2 line
that runs beside a block strap must keep the kit's spacing for wide lines:
5 um where either line is wider than 5 um and they run side by side for more
than 50 um.

The budget for static IR drop is 2% of 1.2 V, 24 mV per rail, from the chip's
supply to the cells. Sign-off held every strap of a rail at its ideal voltage
and loaded the grid with the power of the workload (31.4 mW, run W6), so the
chip's grid may take the rest down to the block's pins.

.. list-table:: Static IR drop inside the block, run W6
   :header-rows: 1

   * - Rail
     - Worst drop
     - Mean drop
     - Left for the chip
   * - VDD
     - 0.361 mV (0.030%)
     - 0.055 mV
     - 23.6 mV (1.97%)
   * - VSS
     - 0.335 mV (0.028%)
     - 0.054 mV
     - 23.7 mV (1.97%)

Note that sign-off fed each strap along its whole length. A chip grid that
reaches the straps only at their two ends adds about 0.6 mV along them
(26 mA shared by 27 straps of 5.2 ohm each), which still leaves 23 mV.

Metal fill
==========

From release 1.3 on, the block's GDS carries its own fill, made by the kit's
generator (``filler.py``) in the fill stage (*Cheddar-MAC flow*, section
"Metal fill stage"). The fill lies in the top cell ``cheddar_mac`` on
datatype 22 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2. The
database, the netlists and the hand-off LEF hold none, and sign-off's
extraction does not see it. ``fill_metal.txt`` lists every metal fill
rectangle for an extraction with fill. Releases 1.0 to 1.2 have no fill.

Keep-outs
---------

The generator keeps its own distances from drawn shapes, and the stage adds
nofill markers where we want more room:

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 40

   * - Keep-out
     - Layers
     - Distance
     - Reason
   * - Signal and supply wires
     - Metal1 to Metal5
     - 0.42 um
     - The generator's own (MFil.c). Its squares are 2.45 um at a 2.9 um
       pitch, then 1 um at a 1.45 um pitch, 0.45 um apart: the distance of
       its dialog, which the stage answers in batch mode (its batch default
       of 1.5 and 2.0 um left every metal under 35%)
   * - TopMetal wires
     - TopMetal1, TopMetal2
     - 3.0 um
     - The generator's own (TMxFil.c), 5 x 10 um squares
   * - Clock wires (725 nets marked ``USE CLOCK``)
     - their own layer
     - 2.0 um
     - Fill at 0.42 um can double the capacitance of a lone wire (see
       below). At 2.0 um, about four routing pitches, it adds little, so the
       trees' skew and insertion delay stay as signed off
   * - Wires of every setup path under 2.0 ns (4,116 nets)
     - their own layer and the layers above and below
     - 2.0 um
     - Dense fill beside long, weakly driven nets cost the worst path
       0.24 ns and register read paths up to 0.58 ns. With the keep-out it
       costs the worst path 7 ps and the 500 worst endpoints at most
       0.10 ns
   * - SRAM outline
     - Metal1 to Metal4
     - the whole macro
     - The macro's own layers, already 38 to 48% dense. Fill goes over the
       SRAMs on Metal5, TopMetal1 and TopMetal2, where only the block's grid
       runs, because Metal5 cannot reach its window density without them
   * - SRAM pin edge
     - Metal1 to Metal5
     - 10 um band
     - The logic's wires land on the pins here, and an ECO must still reach
       them
   * - Die edge
     - all
     - 3.05 um
     - The largest fill spacing of the kit (TopMetal), so the chip's own
       fill and wires next to the block keep their distances
   * - Cells
     - Activ, GatPoly
     - device layers + 1.5 um
     - Device layers never go over a cell. The Activ and GatPoly fill lands
       only in the margin between the core and the die edge

Activ fill cannot go into a row: the generator's 3.4 um squares must keep
1.0 um from the NWell edge that crosses every 3.78 um row. Release 1.3's
rows therefore carry decap cells (``sg13g2_decap_4``) in place of 136,188
of 159,476 four-site filler slots, where the decap's Metal1 clears the
routed Metal1 by 0.25 um; the other slots keep fillers. Decaps are spacer
cells and have no signal pin. The netlists and the DEF list them; LVS and
sign-off's router check pass with them (run X9).

Density
-------

.. list-table:: Density of release 1.3's GDS before and after fill, run F6 (%)
   :header-rows: 1

   * - Layer
     - Whole, before
     - Whole, after
     - Lowest window, before
     - Lowest window, after
     - Kit's limits, whole and window
   * - Activ
     - 34.5
     - 36.8
     - 34.3
     - 36.2
     - 35 to 55, 25 to 65
   * - GatPoly
     - 23.5
     - 24.9
     - 20.9
     - 22.1
     - 15 at least
   * - Metal1
     - 37.1
     - 41.0
     - 35.3
     - 38.6
     - 35 to 60, 25 to 75
   * - Metal2
     - 17.9
     - 38.8
     - 12.5
     - 27.4
     - 35 to 60, 25 to 75
   * - Metal3
     - 21.3
     - 39.0
     - 16.0
     - 29.4
     - 35 to 60, 25 to 75
   * - Metal4
     - 20.5
     - 44.6
     - 12.8
     - 33.5
     - 35 to 60, 25 to 75
   * - Metal5
     - 14.7
     - 48.9
     - 12.8
     - 39.3
     - 35 to 60, 25 to 75
   * - TopMetal1
     - 14.9
     - 29.3
     - 14.5
     - 26.9
     - 25 to 70
   * - TopMetal2
     - 22.6
     - 26.0
     - 22.3
     - 25.5
     - 25 to 70

"Before" is the GDS of the ECO with its decaps and without fill, which
raise Activ from 30.7 and Metal1 from 25.7 (release 1.2's rows with
fillers). The windows are 800 um squares at a 400 um step, 15 of them, as in
the kit's density deck. Every minimum and maximum of the kit is met, and
sign-off's DRC with the density rules passes (run X9). Activ has the least
room, 1.8 points over its global minimum; the global minima are the chip's
rules, and the block now meets them on its own.

The chip's fill
---------------

The chip's own run of the generator must leave the block alone. Run over the
filled block without markers, its metal steps put fill between ours on the
block (check ``make check-fill-chip-broken-1.3``). The chip therefore draws
one rectangle over the block's outline on each of these nofill layers:
Activ (1/23), Metal1 to Metal5 (8/23, 10/23, 30/23, 50/23, 67/23),
TopMetal1 (126/23) and TopMetal2 (134/23). With them the generator puts no
fill on the block (``make check-fill-chip-1.3``). GatPoly gets no marker,
because the kit limits a GatPoly:nofill shape to 400 x 400 um (GFil.i). It
needs none: the Activ and GatPoly step takes both fills from the same area,
from which the Activ marker is cut. That step does not keep away from
existing Activ fill, so without the Activ marker it would lay Activ fill
over ours. No rule limits the size of the other markers. Our fill stops
3.05 um inside the die, so the chip's fill along the block's edge keeps its
spacing.

Timing with fill
----------------

Sign-off's extraction leaves fill out, so release 1.3 is also timed on the
project's own extraction with the fill as a grounded net, which is
pessimistic for setup against floating fill, with sign-off's constraints in each mode
at the slow and fast corners (run FC3). Fill adds 5.2% to the block's wire
capacitance, mostly on paths with slack to spare, since the wires of every
path under 2.0 ns keep fill 2.0 um off. It costs the worst path, the
window's range check, 7 ps, the 500 worst endpoints at most 0.10 ns, and a
register read path with 2.77 ns to spare 0.51 ns:

.. list-table:: Slack of release 1.3 without and with fill, run FC3 (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - With fill
     - Hold, fast
     - With fill
   * - func
     - +0.215
     - +0.208
     - +0.055
     - +0.067
   * - shift
     - +16.078
     - +16.070
     - +0.056
     - +0.067
   * - capture
     - +16.078
     - +16.070
     - +0.056
     - +0.067

The hand-off SPEF and Liberty of release 1.3 come from that extraction, so
the chip times the block with its fill. For hold that is about 11 ps
optimistic at the fast corner: floating fill adds less delay than grounded
fill, so the block's own bound for hold is the unfilled +0.055 ns. The chip's own fill around the block
was not timed. With the no-fill markers above it stays off the block, and a
trial of the chip's generator over the filled block without them moved
setup by another 3 ps (design review H5).

Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``scan_mode``
     - 1 selects ``scan_clk`` at the roots of both clock trees. 0 in
       functional use
   * - ``scan_en``
     - 1 shifts the chains and opens every clock gate. 0 in functional use
   * - ``scan_clk``
     - Shift clock, 25 MHz
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``

Every flop is a scan flop. Each chain lies within one clock tree, and none
inverts its data. A load takes 481 ``scan_clk`` cycles up to release 1.3,
482 in release 1.4, 489 in release 2.0, 490 in release 2.1 and 493 in
release 2.2, set by the longest chain.

.. list-table:: Scan chain lengths by release
   :header-rows: 1

   * - Chain
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 2.0
     - 2.1
     - 2.2
   * - 0
     - 480
     - 480
     - 480
     - 480
     - 480
     - 488
     - 489
     - 492
   * - 1
     - 480
     - 480
     - 480
     - 480
     - 482
     - 489
     - 490
     - 493
   * - 2
     - 481
     - 481
     - 481
     - 481
     - 481
     - 489
     - 490
     - 493
   * - 3
     - 480
     - 480
     - 480
     - 480
     - 480
     - 488
     - 489
     - 492
   * - 4
     - 481
     - 481
     - 481
     - 481
     - 481
     - 489
     - 490
     - 493
   * - 5
     - 480
     - 480
     - 480
     - 480
     - 480
     - 489
     - 121
     - 493
   * - 6
     - 119
     - 153
     - 153
     - 153
     - 153
     - 121
     - 490
     - 121
   * - 7
     - 481
     - 481
     - 481
     - 481
     - 481
     - 489
     - 490
     - 493

Chain 6 holds the flops of the register tree and the others those of the
core tree, but in release 2.1 chain 5 holds the register tree. The table is
the one that ``make check-scan-lengths`` compares with each release's final
layout. Releases 2.0, 2.1 and 2.2 stitch their chains anew, their 24 spare flops
among them, two of ``mac_regs`` on the register tree's chain and the others
on the core chains.

The block is timed in two modes up to release 1.2 and in three from release
1.3. In ``func`` both ``scan_mode`` and ``scan_en`` are 0 and only
``core_clk`` and ``reg_clk`` are defined. In ``shift`` both are 1 and only
``scan_clk`` is defined. In ``capture`` (release 1.3) ``scan_mode`` is 1,
``scan_en`` is 0 and ``scan_clk`` at 40 ns drives both trees through the root
muxes, so every flop loads its functional input and the paths between the
two domains are single-cycle paths of ``scan_clk``.

Release 1.3 adds 22 spare flops (see "Spare cells" below). Their clock, scan
enable and scan input are tied low, so they are on no chain, and the chains
and their lengths stay as in release 1.1.

SRAM test pins
--------------

The SRAMs are not on any chain, and their enables are held off while
``scan_en`` is 1 (``A_MEN`` is the enable and not ``scan_en``), so shifting
leaves their contents alone. Their test port is unused. Every pin below has
a tie cell of its own beside its SRAM, 1,136 ``sg13g2_tielo`` and 520
``sg13g2_tiehi`` for the eight SRAMs (final netlist, run W5). The chip has no
test access to the arrays other than through the functional paths.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR[8:0]``, ``A_BIST_DIN[63:0]``, ``A_BIST_BM[63:0]``
     - 0
   * - ``A_BM[63:0]``
     - 1, every bit written
   * - ``A_DLY``
     - 1

What is not timed
-----------------

Up to release 1.2 capture cycles (``scan_mode`` = 1, ``scan_en`` = 0) were
not a timed mode. Release 1.3 signs capture off at the slow and fast corners
(*Cheddar-MAC specification*, section "Scan capture"). It covers capture at
the 40 ns of ``scan_clk`` only, so the tester must not pulse ``scan_clk``
faster, and capture at speed is not supported.

``scan_mode`` and ``scan_en`` are held constant in every mode, so their
switching is not timed at sign-off. The layout flow's checkpoints time
``scan_en`` as an input of ``core_clk`` with half the core period as its
budget (4.35 ns, 4.00 ns in release 2.0), far inside a ``scan_clk`` period. ``scan_mode`` switches the root muxes, which are plain
multiplexers and can glitch the trees, so the chip should change it only
with both resets asserted or the clocks stopped.

Spare cells
===========

Release 1.3 carries 286 spare cells and 99 tie cells in eleven groups, one
beside each unit that holds registers, for a later fix in metal alone. Each
group holds two ``sg13g2_sdfrbpq_1``, two ``xor2``, four ``xnor2``, a
``nand4``, two ``a22oi``, an ``a221oi``, two ``a21oi``, two ``o21ai``, two
``mux2``, two ``nand2``, two ``nor2``, a ``nor3``, two ``inv_1`` and a
``buf_2``, with every input tied low by nine ``sg13g2_tielo`` and the
outputs open. The cells are named ``eco_1_3_spare_UNIT_CELL_N``, their ties
``eco_1_3_spare_UNIT_tie_N``, for example
``eco_1_3_spare_tx_window_xnor2_1_3``. A spare flop holds 0 and draws only
leakage. A fix that uses one needs a 1 on ``RESET_B`` (a spare inverter on
its tie net gives one) and a clock from a tree leaf with fewer than eight
sinks. A rewire of spares changes Metal1 to Metal5, their vias and the
fill near the new wires, and no base layer. The spares are in the netlists
and the Liberty views like any cell. They add 5,030 um² of cells and no
switching power.

Release 1.4 put 25 of them to use, 22 of ``mac_tx_mux``'s group, two
``mux2`` of ``mac_tx_window``'s and one of ``mac_ack_generator``'s, two of
them scan flops now on chain 1 (*Cheddar-MAC specification*, section
"Release 1.4"). ``mac_tx_mux``'s group has left two ``xor2``, an ``xnor2``
and a ``buf_2``.

Release 2.0 has spares of its own, placed with its layout: the same group
beside each of the eleven units and a second one beside ``mac_tx_mux``, 312
cells named ``spare_UNIT_CELL_N`` (for example ``spare_tx_mux_mux2_1_3``),
tied by ``spare_UNIT_low_N`` and ``spare_UNIT_high_N``. Its 24 spare flops
are clocked from their unit's ungated tree and stand on the scan chains,
with data tied low and ``RESET_B`` tied high, so they load 0 at every edge
and draw clock power. A fix that uses one gives it a new data input and,
where it needs one, a reset, and keeps it on its chain, so the chain's
length stays. Their places are listed by ``make check-scan`` in the chain
table of release 2.0. Release 2.1 has the same plan, with cells of the same
names placed with its own layout.

Hand-off views
==============

``make handoff`` builds every view from the final routed database into
``build/handoff/``, and ``make check-handoff`` reads each one back as the
chip's flow would (*Hand-off views read back*). The release notes give the
checksums of the released files.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Contents
   * - GDS
     - ``cheddar_mac.gds``
     - The layout, merged with the kit's cell and SRAM layouts, written
       without timestamps. It is the file that sign-off's DRC and LVS read.
       From release 1.3 it holds the block's fill
   * - LEF
     - ``cheddar_mac.lef``
     - Outline, pins with their layers, the TopMetal2 straps as supply pins,
       and obstructions over Metal1 to TopMetal1 but for a window round each
       pin
   * - Liberty
     - ``cheddar_mac_slow.lib``, ``cheddar_mac_typical.lib``,
       ``cheddar_mac_fast.lib``
     - Timing model at each corner in ``func``, from the extracted layout,
       with the clock insertion delay. Each port's arcs lie within 5 ps of
       flat timing
   * - Netlists
     - ``cheddar_mac.v``, ``cheddar_mac_pg.v``
     - Final gate-level netlist with the scan chains, without and with
       supply pins, fill cells included
   * - SPEF
     - ``cheddar_mac_slow.spef``, ``cheddar_mac_typical.spef``,
       ``cheddar_mac_fast.spef``
     - OpenRCX extraction of the routed block, the capacitance scaled by
       1.12, 1.0 and 0.88, as sign-off times it. The chip should take these
       files, since they are sign-off's parasitics. From release 1.3 they
       count the fill as a grounded net, which sign-off's do not
   * - SDC
     - ``cheddar_mac.sdc``
     - The block's functional constraints as the flow read them, without the
       library name in ``set_driving_cell``. Shift mode is signed off inside
       the block and is not handed over

The kit's fast SRAM view is characterized at −55 °C, not at the −40 °C of the
fast corner, so the fast Liberty figures on paths through the SRAMs are
estimates.
