=============================
Cheddar-MAC integration notes
=============================

``cheddar_mac`` is handed to the chip as one hard block on IHP SG13G2, about
2,304 × 1,440 um, with the PHY on its west edge, the host bridge on its east
edge and AXI4-Lite on its north edge. Every port is registered inside the
block, and no path runs through it from an input to an output. The ports,
registers and reset behaviour are specified in *Cheddar-MAC interface*, and
the design in *Cheddar-MAC specification*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Source and relation
   * - ``core_clk``
     - 8.70 ns
     - From the PHY's PLL
   * - ``reg_clk``
     - 17.40 ns
     - ``core_clk`` divided by two in the chip's clock unit. It must rise
       with every other rising edge of ``core_clk``
   * - ``scan_clk``
     - 40.0 ns
     - From a test pin, used only in scan shift

The block treats ``core_clk`` and ``reg_clk`` as one synchronous pair. Paths
cross between them without synchronizers, and the block's constraints define
``reg_clk`` as ``core_clk`` divided by two at its own port, with the edges of
both aligned at the two ports. Any skew that the chip adds between the two
clock ports comes straight off the slack of those crossing paths, so the chip
must deliver them aligned. The worst setup and hold slack of the crossings
is in the sign-off timing report, and it bounds that skew.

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
Liberty view. Sign-off checks them in every mode at the slow and fast
corners.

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

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Edge
     - Layer
   * - ``phy_tx_*``
     - West, lower half
     - Metal3
   * - ``phy_rx_*``
     - West, upper half
     - Metal3
   * - ``host_tx_*``
     - East, lower half
     - Metal3
   * - ``host_rx_*``
     - East, upper half
     - Metal3
   * - ``axi_*``
     - North, east part
     - Metal2
   * - Clocks, resets, ``scan_*``
     - South, middle
     - Metal2

The exact positions are in the LEF view. Signals inside the block use Metal1
to Metal5, and TopMetal1 and TopMetal2 carry its power grid.

Power
=====

The block has one supply, VDD, and one ground, VSS. The SRAMs' array supply
is tied to VDD inside. The supply pins are the block's horizontal TopMetal2
straps, which run across its full width, and the chip grid connects to them
on TopMetal2. A chip-level TopMetal2 line that runs beside a block strap must
keep the kit's spacing for wide lines: 5 um where either line is wider than
5 um and they run side by side for more than 50 um.

The block holds its own static IR drop within 2% per rail at the workload's
activity. The chip's drop down to the block's pins adds to that, so the chip
grid needs its own share of the total.

Scan
====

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

The block is timed in two modes. In ``func`` both ``scan_mode`` and
``scan_en`` are 0 and only ``core_clk`` and ``reg_clk`` are defined. In
``shift`` both are 1 and only ``scan_clk`` is defined. Capture cycles
(``scan_mode`` = 1, ``scan_en`` = 0) are not a timed mode of their own. Every
chain lies within one clock tree, either the core tree or the register tree,
and the chain lengths are recorded at placement. The SRAMs are not on any
chain, and their enables are held off while ``scan_en`` is 1, so shifting
leaves their contents alone.

Hand-off views
==============

``make handoff`` builds every view from the final routed database into
``build/handoff/``. The run records say which views have been built and
checked, and which figures in them rest on the SRAM's own views.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Contents
   * - GDS
     - ``cheddar_mac.gds``
     - The layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - ``cheddar_mac.lef``
     - Outline, pins with their layers, obstructions and supply pins
   * - Liberty
     - ``cheddar_mac_slow_1p08V_125C.lib``, ``cheddar_mac_typ_1p20V_25C.lib``,
       ``cheddar_mac_fast_1p32V_m40C.lib``
     - Timing model at each corner in ``func``, from the extracted layout
   * - Netlist
     - ``cheddar_mac.v``
     - Final gate-level netlist with the scan chains, without supply pins
   * - SPEF
     - ``cheddar_mac_slow_1p08V_125C.spef``, ``cheddar_mac_typ_1p20V_25C.spef``,
       ``cheddar_mac_fast_1p32V_m40C.spef``
     - Parasitics, maximum RC at the slow corner, nominal at typical and
       minimum RC at the fast corner
   * - SDC
     - ``cheddar_mac_func.sdc``, ``cheddar_mac_shift.sdc``
     - The block's constraints in each mode

The kit's fast SRAM view is characterized at −55 °C, not at the −40 °C of the
fast corner, so the fast Liberty figures on paths through the SRAMs are
estimates.
