Hand-off views read back
========================

``make handoff`` writes the views that the chip takes of ``cheddar_mac``:
GDS, LEF, a Liberty view and a SPEF per corner (slow, typical, fast), the
netlists with and without supply pins, and the functional constraints. We
read each one back as the chip's flow would, in a fresh session that loads
only the kit and the view, and compared it with the final layout and with
what sign-off timed. ``make check-handoff`` runs these comparisons and
``make check-handoff-selftest`` shows that each one fails on a broken copy of
its view.

The figures come from ``make final handoff`` and ``make check-handoff`` on the
flow of commit ``f0fa16f`` with the fixes below, run on four threads from an
empty ``build/``. The routed DEF of that build is byte for byte the DEF of
commit ``24b81a4``, the layout of runs W5 and W6, and the sign-off figures
quoted are those of run W6. The whole rebuild with the checks took 1 min 38 s.

What was read
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Session that reads it
     - Compared with
   * - LEF
     - The layout tool with the platform's technology LEF
       (``scripts/handoff_lef.tcl``)
     - Die and pins of ``7_final.def``, ``pin_sides`` of the settings
   * - Liberty
     - The timing tool with the view alone, in a wrapper that instantiates
       the block once (``scripts/handoff_timing.tcl``)
     - Flat timing of the hand-off netlist and SPEF with the corner's kit
       libraries
   * - SPEF
     - Flat timing with the hand-off constraints
     - Sign-off's extraction of the same corner, timed the same way
   * - SDC
     - Flat timing at each corner, with that corner's libraries only
     - The worst slacks of sign-off
   * - Netlists, GDS
     - ``scripts/handoff_identity.py``
     - Sign-off's own netlists (``layout/final.v``, ``final.pg.v``) and the
       GDS input named in its report

LEF
---

The LEF must give the die as its size, every pin on the edge and layer of
the settings at its DEF position, and the TopMetal2 straps as the supply
pins. It must also block Metal1 to Metal5 over the whole block while leaving
every pin reachable from outside. TopMetal1 carries the block's grid, so the
check blocks it too. A region of a layer counts as open only within 1 um of
a pin on that layer, and no obstruction may overlap a pin or come within the
layer's spacing of it.

The first read-back failed on the obstructions. The writer bloats the block's
own shapes until neighbours merge, so the open tracks between them stayed
open, and every signal pin lay under the bloated shape of its own wire::

    FAIL  Metal2 blocked over 71.743% of the block, 880172.934 um2 open away from its 129 pins
    FAIL  Metal4 blocked over 64.157% of the block, 1116606.306 um2 open away from its 0 pins
    FAIL  18 of 401 pins free of obstructions on their layer, covered: VDD VSS axi_araddr[0] ...

The writer's other mode blocks each layer whole and covers the pins as well.
``flow/abstract.tcl`` now keeps the writer's pins and antenna figures and
writes the obstructions itself: each layer from Metal1 to TopMetal1 is one
rectangle of the die with a window cut round each pin on it. The window is
the pin grown by the largest spacing of the layer's table (0.60 um on Metal2
and Metal3), because the chip's router treats an obstruction as a wide wire.
TopMetal2 holds nothing but the supply straps, so it has no obstruction.

.. list-table:: LEF checks
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Size against the die (2233.44 x 1394.82 um)
     - equal
     - equal
   * - Signal pins on their edge and layer, at the DEF position
     - 399 of 399
     - 399 of 399
   * - VDD and VSS as the 27 TopMetal2 straps each of the DEF
     - yes
     - yes
   * - Metal1 / Metal2 / Metal3 / Metal4 / Metal5 blocked
     - 93.3 / 71.7 / 75.7 / 64.2 / 67.6%
     - 100 / 99.994 / 99.988 / 100 / 100%
   * - TopMetal1 blocked
     - 92.3%
     - 100%
   * - Pins free of obstructions on their layer
     - 18 of 401
     - 401 of 401

Liberty
-------

The block's port delays count from the mean clock arrival at its registers,
and they name a register's clock pin as the reference, which a timing model
does not have. Both sides of the comparison therefore read the hand-off
constraints with the reference pins and driving cells taken out
(``scripts/handoff_ports.py``). The delays then count from the clock ports,
with the same loads (20 fF), the same ideal input transitions as the views
were written with, the same uncertainty, derates and case analysis. The
flat side includes the clock trees, so a view that lacked the insertion delay
would miss every arc by about the insertion (0.7 to 1.6 ns). Each port's
worst setup and worst hold slack are compared, 748 arcs at each corner, on 374
ports. The 18 unread AXI write-data and strobe bits, the two constant
response bits, ``scan_clk``, ``scan_en`` and ``scan_mode`` have no arc on
either side.

The tolerance is 5 ps on every arc. The view feeds the chip's timing in
place of the block, so an error in it moves the chip's slack directly. 5 ps
is an eighth of the 40 ps hold slack at the fast corner (run W6) and an
eighth of the flow's ECO margin, and it is well above the interpolation
error of the view's tables at the boundary's load, which falls between two
index points.

.. list-table:: Views against flat timing on the sign-off extraction
   :header-rows: 1

   * - Corner
     - Arcs
     - Largest setup difference
     - Largest hold difference
     - Outside 5 ps, before the fix
     - Outside 5 ps, after
   * - slow
     - 748
     - 1.0 ps
     - 2.7 ps (``axi_awready``)
     - 478 (up to 58.3 ps)
     - 0
   * - typical
     - 748
     - 1.1 ps
     - 0.8 ps
     - 278 (up to 32.3 ps)
     - 0
   * - fast
     - 748
     - 0.9 ps
     - 1.2 ps
     - 88 (up to 15.8 ps)
     - 0

The views of the first build had been written faithfully from the wrong
parasitics (see SPEF below). Against flat timing on their own SPEF they
agreed within 2.8 ps, and against flat timing on the extraction that sign-off
timed they were pessimistic by up to 58 ps on setup at the slow corner.
Once the SPEF was fixed, the views were written again from it and no arc is
outside the tolerance.

The views carry the insertion delay also as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``core_clk`` and ``reg_clk``, which the
chip's clock tree balances against. The check requires both arcs and
requires them to lie within the spread of the flat arrivals at the
registers. The values at zero clock transition, in ns:

.. list-table:: Clock insertion in the views and in flat timing
   :header-rows: 1

   * - Corner
     - Clock
     - View, min to max
     - Flat registers, earliest to latest
     - Flat mean
   * - slow
     - ``core_clk``
     - 1.509 to 1.696
     - 1.434 to 1.780
     - 1.590
   * - slow
     - ``reg_clk``
     - 1.626 to 1.649
     - 1.544 to 1.731
     - 1.630
   * - typical
     - ``core_clk``
     - 0.956 to 1.104
     - 0.908 to 1.160
     - 1.016
   * - typical
     - ``reg_clk``
     - 1.040 to 1.058
     - 0.988 to 1.111
     - 1.049
   * - fast
     - ``core_clk``
     - 0.638 to 0.764
     - 0.606 to 0.802
     - 0.691
   * - fast
     - ``reg_clk``
     - 0.708 to 0.730
     - 0.673 to 0.767
     - 0.720

SPEF
----

``flow/abstract.tcl`` extracted the block with the layout tool's own
extractor and scaled that. The tool names the kit's OpenRCX rules, but its
extraction is not OpenRCX, and it differed from sign-off's on most nets:

.. list-table:: Hand-off SPEF against sign-off's extraction
   :header-rows: 1

   * - Corner
     - Total C, before
     - Nets off by more than 1%, before
     - Worst setup, before / sign-off's
     - Worst hold, before / sign-off's
     - After
   * - slow
     - 312.64 pF (+2.54%)
     - 22,914 of 25,512
     - 0.2485 / 0.3743 ns
     - 0.2338 / 0.2248 ns
     - equal
   * - typical
     - 279.14 pF (+2.54%)
     - 22,914
     - 2.0041 / 2.0309 ns
     - 0.1272 / 0.1253 ns
     - equal
   * - fast
     - 245.65 pF (+2.54%)
     - 22,914
     - 2.7737 / 2.7891 ns
     - 0.0394 / 0.0398 ns
     - equal

The largest single net was 128% above sign-off's, and 18 nets stood in the
hand-off SPEF only. The worst slacks are timed with the hand-off constraints
at each corner on the hand-off netlist. With sign-off's SPEF they lie within
7 ps of W6's own figures (setup +0.375 ns slow, hold +0.040 ns fast), and the
few picoseconds left were not traced. The make rule now extracts the routed
DEF with OpenRCX (``scripts/extract_routed.tcl``, the extraction of
``make check-layer-rc``) and ``flow/abstract.tcl`` scales that by 1.12, 1.0
and 0.88. The hand-off SPEF now equals sign-off's line for line but for the
``*DATE`` line (and ``*C_UNIT 1.0`` against ``1`` at typical). Total
capacitance is 304.895, 272.228 and 239.561 pF, as in W6.

We recommend that the chip use the hand-off SPEF as it is now written. It is
the extraction that sign-off timed, and it comes with the views that were
written from it. The earlier files must not be used: they made the block
0.13 ns worse on setup at the slow corner than sign-off found it.

SDC
---

Reading the hand-off constraints at the typical and fast corners, with only
that corner's libraries loaded, stopped at the first driving cell::

    [ERROR STA-0115] set_driving_cell: no library is named sg13g2_stdcell_slow_1p08V_125C.

The written constraints name the slow library in each ``set_driving_cell``.
The make rule now leaves the library out, so that ``sg13g2_buf_2`` comes from
the corner's own library, and the constraints read at all three corners.
They still refer the port delays to a register's clock pin, as sign-off
resolved them, so they serve flat timing of the block and not a top that
uses the Liberty view. Only the functional mode is handed over.

Netlists and GDS
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - sha256
     - Matches
   * - ``cheddar_mac.v``
     - ``cc691790818b966e338b98ec0c1ab670717cb8fa8a7319561734362968d570e8``
     - ``build/layout/7_final.v``, no sign-off file
   * - ``cheddar_mac_pg.v``
     - ``ca4941a7e1cd0874b5d5e8d9552cac5419e9c8ebe6aba652fb69ea9656ab6ff9``
     - ``build/layout/7_final_pg.v``, no sign-off file
   * - ``cheddar_mac.gds``
     - ``6ea2e2db7b456695f0fd6a05c9cd8e7feeb018fefb9c59e1505d73082ef0f424``
     - ``build/layout/final.gds`` of this build
   * - sign-off's ``layout/final.v`` (W6)
     - ``abbda8e7a11578d94e0fe8ab6be9b0644235638d740317044a7b65defdde401e``
     -
   * - sign-off's ``layout/final.pg.v`` (W6)
     - ``9ebdb2d4166ed6bee082d4d347b2d147621e86baae5993d00952978ca2acea9c``
     -
   * - sign-off's GDS input (W6)
     - ``3eb9dcdc90a714de800b3663e0a7f43e7418013c7439224b29a166f3850ba19a``
     -

No hand-off file has the checksum of a sign-off file. Sign-off reads the DEF
and writes its own netlists from it, for LVS and the gate-level bench, so the
hand-off netlists can equal them only in content. They hold the same 24,816
instances with the same connections, in another order, and in addition the
98,214 cells without signal pins (77,660 ``sg13g2_fill_8``, 6,559
``_fill_4``, 6,940 ``_fill_2``, 7,053 ``_fill_1`` and 2 ``sg13g2_decap_4``),
which sign-off leaves out. The kit has models for all of them. A chip LVS
that takes the supply netlist will see the two decap cells, which are in the
GDS too.

The GDS differed from sign-off's input in 1,320 bytes, all in the timestamps
of the library and its structures, because the merge wrote the time of the
run into the file. With the timestamps masked the two are equal.
``scripts/merge_gds.py`` now writes no timestamps, and two merges of the same
layout gave the same file. The next sign-off run will therefore have a GDS
input whose checksum equals the hand-off GDS.

Flow changes
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/abstract.tcl``
     - Obstructions over the whole block but a window round each pin. SPEF
       scaled from the OpenRCX extraction
   * - ``Makefile``
     - Rule for ``build/layout/7_final_rcx.spef``. The constraints copied
       without the library name of the driving cells.
       ``scripts/handoff.mk`` included
   * - ``scripts/merge_gds.py``
     - GDS written without timestamps

Not checked
-----------

* The shift mode. Neither a view nor constraints of that mode are handed
  over. The integration notes list ``cheddar_mac_func.sdc``,
  ``cheddar_mac_shift.sdc`` and Liberty and SPEF names with the corner's
  voltage and temperature, while ``make handoff`` writes ``cheddar_mac.sdc``
  and ``cheddar_mac_slow.lib`` and so on. The names in the notes and in the
  Makefile should be made to agree.
* Routing of a real top to the LEF pins. The check is geometric only. The
  antenna figures of the pins were kept from the writer and not compared.
* Liberty arcs away from the boundary of the views (other input transitions
  and loads), the rise and fall arcs one by one (the worst of each port is
  compared), the minimum period and pulse width arcs, and power.
* The fast SRAM view, which is characterized at −55 °C. The flat side uses
  it as well, so the comparison does not test it.
* The flat sessions take the standard cells from the platform's Liberty, as
  the flow does. The kit's copy is a later revision (0.1.4 against 0.1.3)
  and was not compared.
* DRC and LVS of the hand-off GDS, which are sign-off's.

Rerunning
---------

::

    make final handoff THREADS=4
    make -k check-handoff check-handoff-selftest THREADS=4

The checks compare with the sign-off run in ``build/signoff/cheddar_mac``
of the same checkout. For another run, set ``HANDOFF_SIGNOFF`` to its output
folder and ``HANDOFF_SIGNOFF_ROOT`` to the checkout it ran in. The results
are in ``build/checks/handoff/``.
