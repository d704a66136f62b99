================
Cheddar-MAC flow
================

The flow takes ``cheddar_mac`` from RTL to GDS on IHP SG13G2 in Tcl, one
script a stage, driven by make. Each stage starts from the checkpoint of the
stage before it and writes its own, so any stage can be rerun alone. All
stages read one technology set-up that is generated from the installed PDK
at build time and is never committed. Which tool runs each step is listed in
``tools/README.rst``.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Stage
     - Script
     - Checkpoint
     - Setup margin
   * - Technology set-up
     - ``flow/tech/extract_rc.tcl``, ``flow/tech/make_tech.tcl``
     - ``build/tech/``
     -
   * - Synthesis
     - ``tools/synth.tcl``
     - ``build/synth/cheddar_mac.v``
     -
   * - Floorplan and scan swap
     - ``flow/floorplan.tcl``
     - ``build/layout/1_floorplan.odb``
     -
   * - Power grid
     - ``flow/pdn.tcl``
     - ``build/layout/2_pdn.odb``
     -
   * - Placement and scan stitching
     - ``flow/place.tcl``
     - ``build/layout/3_place.odb``
     - 0.40 ns
   * - Clock tree
     - ``flow/cts.tcl``
     - ``build/layout/4_cts.odb``
     - 0.25 ns
   * - Global route
     - ``flow/grt.tcl``
     - ``build/layout/5_grt.odb``
     - 0.15 ns
   * - Fill and detailed route
     - ``flow/drt.tcl``
     - ``build/layout/6_drt.odb``
     - 0.08 ns
   * - Final database, netlists and GDS
     - ``flow/final.tcl``, ``scripts/merge_gds.py``
     - ``build/layout/7_final.odb``, ``build/layout/final.gds``
     -
   * - ECO
     -
     -
     - 0.04 ns

``make final`` runs every stage up to the GDS in about a minute on eight
threads. No ECO stage exists yet, and its margin is kept for when one does.
Each stage from the clock tree on writes its timing reports to
``build/layout/reports/``, among them ``N_name.endpoints.txt``, which lists
the setup slack of every timed endpoint at the slow corner with ``scan_en``
held at 0, as sign-off holds it.

``make tech``, ``make synth`` and ``make equiv`` build the first two stages
and prove a netlist equal to the RTL. ``make equiv EQUIV_NETLIST=FILE``
proves a later netlist, for example the placed and stitched one. Synthesis
takes ``WINDOW`` from the RTL unless ``make synth WINDOW=32`` overrides it.

Synthesis
---------

Synthesis reads ``rtl/files.f``, the slow Liberty of the cells and the SRAM,
the technology LEF and the slow wire values of the set-up, and times against
the functional constraints. Registers keep their names, and constant or
equal registers are kept, so that sign-off can pair every register of the
netlist with one of the RTL. The clock gates and clock muxes that the RTL
instantiates stay as they are. Synthesis maps to plain flops, because the
floorplan stage swaps every flop for its scan twin. Delay cells are kept out
of synthesis and left to hold repair.

``build/synth/cells.rpt`` counts the cells by type, ``results.rpt`` gives the
estimate of slack and area, and ``paths.rpt`` the 20 worst paths.

Constraints
===========

``constraints/cheddar_mac_func.sdc`` and ``constraints/cheddar_mac_shift.sdc``
hold the two modes. Both are read by synthesis, by every layout stage and by
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Ports
     - Mode
     - Clock
     - Input and output delay
   * - ``phy_*``
     - func
     - ``core_clk``
     - 3.50 ns
   * - ``host_*``
     - func
     - ``core_clk``
     - 4.35 ns
   * - ``axi_*``
     - func
     - ``reg_clk``
     - 7.80 ns
   * - ``core_rst_n``
     - func
     - ``core_clk``
     - 4.35 ns
   * - ``reg_rst_n``
     - func
     - ``reg_clk``
     - 8.70 ns
   * - ``scan_*`` but ``scan_mode``
     - func
     - ``core_clk``
     - 4.35 ns
   * - every other input and output
     - shift
     - ``scan_clk``
     - 20.0 ns

Every delay counts from the mean clock arrival at the registers, so a port's
budget stays the same once the clock tree is built. Until then the delays
count from the ideal clock. After the clock tree is built, a stage must set
``clock_tree_built`` to 1 and read the SDC again before any timing repair. The
minimum delays are 0. Every input is driven by ``sg13g2_buf_2`` and every
output carries 20 fF.

In func mode ``scan_mode`` and ``scan_en`` are held at 0, in shift mode at 1.
Sign-off needs ``scan_en`` held in func mode, but the layout stages should
set ``scan_enable_free`` to 1 before reading the func SDC. The scan paths are
then timed with the functional clocks, which drive the same trees as
``scan_clk``, and hold repair fixes them too.

The only exceptions are the two case analyses. ``reg_clk`` is a clock of its
own, generated from ``core_clk`` by two at its port, and every path between
the two domains is timed in one core cycle.

Technology set-up
=================

``make tech`` writes ``build/tech/`` from ``$PDK_ROOT/ihp-sg13g2`` and
``$FLOW_HOME/platforms/ihp-sg13g2``. It only removes cells and only tightens
values, except for the wire resistance that is explained below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tech.tcl``
     - The ``tech`` array below, ``set_dont_use``, and the wire values of
       every timing corner of the session. Source it after ``link_design``.
   * - ``wire_rc.tcl``
     - The slow corner's wire values alone, for synthesis
   * - ``dont_use.txt``, ``clock_buffers.txt``, ``clock_inverters.txt``,
       ``clock_gate.txt``, ``hold_buffers.txt``, ``ties.txt``,
       ``fillers.txt``
     - The cell lists, one a line
   * - ``layer_rc.txt``
     - The extracted resistance and capacitance of each layer
   * - ``cell_timing.txt``
     - The slews and delays behind the clock and hold lists

.. list-table:: Keys of the ``tech`` array
   :header-rows: 1
   :widths: 35 65

   * - Key
     - Value
   * - ``dont_use``, ``clock_buffers``, ``clock_inverters``,
       ``hold_buffers``, ``fillers``
     - Lists of cell names
   * - ``clock_root_buffer``, ``clock_gate``
     - One cell name
   * - ``tie_high``, ``tie_low``
     - Cell and pin
   * - ``signal_layers``, ``clock_layers``
     - Layers whose values ``set_wire_rc`` takes
   * - ``margin,place`` … ``margin,eco``
     - Setup margin of the stage, in ns
   * - ``rc,LAYER``
     - Nominal resistance and capacitance per um, in kilohm and pF. A via
       layer has its resistance alone
   * - ``rc_scale,slow``, ``rc_scale,typical``, ``rc_scale,fast``
     - Factor on the capacitance at each corner
   * - ``lib,slow``, ``lib,typical``, ``lib,fast``, ``lef``
     - The Liberty and LEF files of the cells and the SRAM

Cell lists
----------

The don't-use list starts from the platform's own (``sg13g2_lgcp_1``,
``sg13g2_sighold``, ``sg13g2_slgcp_1``, ``sg13g2_dfrbp_2``). We add the
latches and the three-state drivers, because the design has none and a stray
one would break the scan swap and the timing of both modes. The clock gate
``sg13g2_slgcp_1`` stays on the list, since it is placed only by hand in
``mac_clock_gate``. Synthesis also bars the scan flops and the hold buffers.

The clock gate is the kit's integrated gate with a test input ahead of its
latch, ``sg13g2_slgcp_1``. Its ``SCE`` pin takes ``scan_en``.

Clock tree cells must keep the clock-pin slew under the 150 ps that sign-off
allows at the typical corner. A leaf of the tree drives at most 8 clock pins,
the kit's fanout limit. The first netlist has 3,482 flops on about 1.9 mm² of
rows, one per 560 um² on average, but the flops of a unit sit together, so we
take the 8 pins of a leaf to need about 100 um of wire. With the clock
layers' capacitance that is a load of 41 fF. We keep the buffers and
inverters whose slew at that load stays under 75 ps, which leaves the other
half of the limit for the wire to the farthest pin.

.. list-table:: Leaf slew at the typical corner, 41 fF
   :header-rows: 1

   * - Cell
     - Slew
     - Cell
     - Slew
   * - ``sg13g2_buf_2``
     - 94 ps
     - ``sg13g2_inv_2``
     - 99 ps
   * - ``sg13g2_buf_4``
     - 59 ps
     - ``sg13g2_inv_4``
     - 61 ps
   * - ``sg13g2_buf_8``
     - 37 ps
     - ``sg13g2_inv_8``
     - 42 ps
   * - ``sg13g2_buf_16``
     - 28 ps
     - ``sg13g2_inv_16``
     - 34 ps

The tree uses ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with
``sg13g2_buf_16`` at the root. The inverters of the same sizes are listed for
repairs that need them.

The hold buffers are the three delay cells and the smallest buffer, longest
delay first. Most hold fixes are on the SRAM inputs, which need about 1.0 ns
on ``A_DIN`` at the slow corner, so the longest delay cell does most of the
work and the buffer trims the rest.

.. list-table:: Delay at the fast corner, 20 fF
   :header-rows: 1

   * - Cell
     - Delay
   * - ``sg13g2_dlygate4sd3_1``
     - 329 ps
   * - ``sg13g2_dlygate4sd2_1``
     - 201 ps
   * - ``sg13g2_dlygate4sd1_1``
     - 154 ps
   * - ``sg13g2_buf_1``
     - 98 ps

The tie cells are ``sg13g2_tiehi`` (``L_HI``) and ``sg13g2_tielo``
(``L_LO``). The fillers are the kit's spacer cells ``sg13g2_fill_8``,
``_4``, ``_2`` and ``_1``, without the decap cells, which break the kit's
``M1.b`` rule when they are placed after routing.

Wire resistance and capacitance
-------------------------------

Sign-off extracts the routed block with OpenRCX and the kit's rules file
``IHP_rcx_patterns.rules``, so the table is taken from OpenRCX with the same
rules, on a test structure that is generated at build time. Each routing
layer gets two bundles of seven wires, 100 um long at the layer's minimum
width. One bundle has a wire on every routing track, the other on every
second track. The layers below and above cross each bundle on every fourth
track of their own, except Metal1, which crosses on every track. We measure
the middle wire of each bundle.

The table takes the bundle on every second track for Metal2 and above, and
the mean of the two bundles for Metal1. This choice comes from the routed
block. We fitted each layer's capacitance per um to the OpenRCX extraction
of about 26,000 routed nets (``make check-layer-rc``), and the routed wires
came out close to the sparse bundle. That fits what the block looks like:
its wire fills only 4 to 11% of the core's track length on Metal2 to
Metal5, so most wires have free neighbouring tracks and few wires cross
them. The
exceptions are Metal2, which runs over the cells' own Metal1 pins and rails,
hence the dense Metal1 crossing in its bundle, and Metal1 itself, which holds
only short pin-access pieces beside that same cell metal.

.. list-table:: Capacitance per um against the routed block (fF)
   :header-rows: 1

   * - Layer
     - Every track
     - Every second track, crossings on every second track
     - Table
     - Routed fit
     - Table against fit
   * - Metal1
     - 0.224
     - 0.133
     - 0.176
     - 0.183
     - −3.9%
   * - Metal2
     - 0.241
     - 0.142
     - 0.142
     - 0.143
     - −0.8%
   * - Metal3
     - 0.269
     - 0.151
     - 0.141
     - 0.150
     - −5.7%
   * - Metal4
     - 0.238
     - 0.142
     - 0.131
     - 0.123
     - +6.6%
   * - Metal5
     - 0.264
     - 0.144
     - 0.137
     - 0.142
     - −3.2%

The earlier table took the mean of the two bundles on every layer, which was
38 to 54% above the routed fit on Metal2 to Metal5. The sparse bundle with
crossings on every second track is close on Metal2, Metal3 and Metal5 but
14% high on Metal4, the least used layer. Crossings on every fourth track
lower the sparse bundle by 4 to 8% and bring Metal4 within 7%.
The table's resistance is within 1% of the fit on every layer. Neighbours
matter far more than crossings, so the capacitance should be fitted again if
the block becomes much more crowded.

The rules give 0.44 ohm/um on Metal2 to Metal5, below the LEF's sheet
resistance (0.515 ohm/um at minimum width) and far below the platform's
``setRC.tcl`` (2.5 ohm/um on Metal2). We follow the rules, because the
requirement is to stay within 10% of OpenRCX and sign-off extracts with them.
Vias take the LEF's resistance, 20 ohm a cut on ``Via1`` to ``Via4``, 4 ohm on
``TopVia1`` and 2.2 ohm on ``TopVia2``. The platform's script uses 2 ohm on
the lower vias. OpenRCX reads the LEF's values from the database, so the
extraction and the estimate agree.

The kit's max and min rule sets put capacitance 11 to 12% above and 7 to 14%
below their nominal set on the same bundles. Sign-off scales the capacitance
of its nominal extraction by 1.12 at the slow corner and 0.88 at the fast
one, and keeps the nominal resistance. ``tech.tcl`` applies the same factors
to each scene by its name: a scene named fast or min takes 0.88, typical or
nom takes 1.0, and any other scene takes 1.12, so a session with one scene
is timed as the slow corner.

Placement estimates signal wires with the mean of Metal2 and Metal3, where
most short nets run, and clock wires with the mean of Metal4 and Metal5,
where the router puts the long trunks. The global-route stage times on the
same placement estimate, and the routed stages are timed on OpenRCX
extraction.

We do not time on the global routes. They run from gcell centre to gcell
centre and add about a gcell of wire at every pin, so on this block they
came to 2.38 m of wire where the detailed routes have 1.87 m. No single
factor corrects that. With every layer's R and C times 0.79 (the ratio of
the two totals), nets under 20 um still read 32% above the extracted
capacitance and nets over 400 um 22 to 26% below it, 36 to 38% below in the
SRAM channels. Repair at global route then resized 1,227 cells against wires
that sign-off does not see, and both earlier checkpoints missed the slack
correlation. The Steiner estimate has no such trend with length, because
two-pin nets are routed within 4 to 13% of their bounding box.

The router's own extraction of the same bundles differs from OpenRCX by
between -6% and +8% in capacitance on Metal1 to Metal5. That is why the
table is extracted by OpenRCX.

Stage margins
-------------

A stage repairs setup with a margin that covers what its checkpoint cannot see
yet of the sign-off timing. Each part below is a first estimate. A worst path
of this block is taken to have about 0.6 ns of delay that depends on wire
resistance and capacitance, which the first routed run must confirm.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15

   * -
     - Part of the gap to sign-off
     - Estimate
   * - A
     - No clock tree yet. A fanout-8 tree of about five levels has 1.0 to
       1.5 ns of latency at the slow corner. The 5% derates on the 0.6 ns that
       launch and capture do not share cost 0.06 ns, and skew against the
       path about 0.1 ns
     - 0.15 ns
   * - B
     - Placement wires against global routes. Detours of 10 to 15% and the
       layer choice, on 0.6 ns
     - 0.10 ns
   * - C
     - Global routes against detailed routes. About 5% more wire, and vias
       at 20 ohm a cut
     - 0.05 ns
   * - D
     - Estimated against extracted wires. The 10% allowed on each layer,
       on 0.6 ns
     - 0.06 ns
   * - E
     - The router's extraction against OpenRCX. Up to 7.5% on 0.6 ns
     - 0.04 ns
   * - F
     - Hold repair and legalization after the checkpoint
     - 0.04 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - Parts
     - Margin
   * - Placement
     - A, B, C, D, F
     - 0.40 ns
   * - Clock tree
     - B, C, D, F
     - 0.25 ns
   * - Global route
     - C, D, F
     - 0.15 ns
   * - Detailed route
     - E, F
     - 0.08 ns
   * - ECO
     - E
     - 0.04 ns

From the clock tree on, each margin stays under the 0.26 ns by which a
checkpoint's slack on the 500 worst endpoints may differ from sign-off.
Since the global-route stage times on placement wires, part B still
applies there, and its 0.15 ns is 0.10 ns short of the sum. Its repair found
no setup or hold violation on the final run and changed no cell, so the
shortfall cost nothing on this run.

The routed block confirms the order of these margins but does not yet allow
narrower ones. The mean gap to sign-off on the 500 worst endpoints is under
0.02 ns at every checkpoint, and single endpoints differ by up to 0.23 ns
(see below), which is about the clock-tree margin.

Correlation
-----------

Two figures are measured on every routed run with sign-off's files
(``make -k checks``). The pre-route resistance and capacitance of each layer
must lie within 10% of OpenRCX on this block's routed nets, and from the
clock tree on, each checkpoint's setup slack on the 500 worst sign-off
endpoints must lie within 0.26 ns of sign-off.

.. list-table:: Gap to sign-off on its 500 worst setup endpoints
   :header-rows: 1

   * - Checkpoint
     - Mean (ns)
     - Largest (ns)
     - Endpoints beyond 0.26 ns
   * - ``4_cts``
     - +0.002
     - +0.226
     - 0
   * - ``5_grt``
     - −0.004
     - +0.214
     - 0
   * - ``6_drt``, ``7_final``
     - −0.017
     - −0.127
     - 0

A positive gap means that the checkpoint was optimistic. Both checks pass.
The largest gaps at the clock tree and at global route are on the release
logic beside the north SRAM band (``u_rx_release.buffer_read[1]``). Long
nets in the SRAM channels are crowded by their neighbours and extract at
0.19 fF/um at the slow corner, against 0.16 fF/um elsewhere, which the
placement estimate cannot see. Those nets read 20 to 23% low at both
checkpoints.

Clock tree
==========

The clock pins sit under the gap between the two SRAM columns of the south
band. ``flow/cts.tcl`` puts a ``sg13g2_buf_16`` on each clock pin in the
first rows of the south channel, at the mouth of the gap, which are the
nearest rows to the pins. From there the trunk runs straight up the gap to
the two root muxes, which the script places side by side at the mean
position of the ``core_clk`` registers, in the middle region. Before this,
the pins sat under an SRAM, the trunk went round it, and it took about 1.6 ns
at the slow corner. It now takes about 0.5 ns from the port to the mux
output, most of it in the mux itself.

The trees are built in two calls. The first builds the trees behind the 32
clock gates, and the second builds the trees from the two mux outputs, which
then count the delay behind each gate and balance against it. Built in one
call, the gated registers arrived 0.6 to 0.9 ns after the others. Both calls get
only these nets, so that the builder leaves the trunk alone. After the trees,
the stage adds ``sg13g2_buf_8`` behind the register mux until the mean
arrivals of the two trees agree within 0.08 ns at the slow corner, because
the paths between the core and register domains are timed in one core cycle.

.. list-table:: Clock trees at sign-off, func mode, slow corner (ns)
   :header-rows: 1

   * - Clock
     - Earliest
     - Mean
     - Latest
     - Skew
   * - ``core_clk``
     - 1.790
     - 1.879
     - 1.993
     - 0.203
   * - ``reg_clk``
     - 1.887
     - 1.893
     - 1.909
     - 0.022

The insertion delay is still above the 1.5 ns limit and the ``core_clk``
skew above 0.15 ns. A register behind a clock gate has about eight stages
after the mux (the tree down to the gate, the gate, and three levels behind
it), at 0.15 to 0.2 ns each, and every other register is delayed to match.
