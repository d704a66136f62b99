================
Cheddar-MAC flow
================

The flow takes ``cheddar_mac`` from RTL to GDS on IHP SG13G2 in Tcl, one
script a stage, driven by make. Each stage starts from the checkpoint of the
stage before it and writes its own, so any stage can be rerun alone. All
stages read one technology set-up that is generated from the installed PDK
at build time and is never committed. Which tool runs each step is listed in
*Team tools*, section "Steps".

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Script
     - Checkpoint
   * - Technology set-up
     - ``flow/tech/extract_rc.tcl``, ``flow/tech/make_tech.tcl``
     - ``build/tech/``
   * - Synthesis
     - ``tools/synth.tcl``
     - ``build/synth/cheddar_mac.v``
   * - Floorplan and scan swap
     - ``flow/floorplan.tcl``
     - ``build/layout/1_floorplan.odb``
   * - Power grid
     - ``flow/pdn.tcl``
     - ``build/layout/2_pdn.odb``
   * - Placement and scan stitching
     - ``flow/place.tcl``
     - ``build/layout/3_place.odb``
   * - Clock tree
     - ``flow/cts.tcl``, ``flow/cts_hand.tcl``
     - ``build/layout/4_cts.odb``
   * - Global route
     - ``flow/grt.tcl``
     - ``build/layout/5_grt.odb``
   * - Filler cells and detailed route
     - ``flow/drt.tcl``
     - ``build/layout/6_drt.odb``
   * - Final database, netlists and GDS
     - ``flow/final.tcl``, ``scripts/merge_gds.py``
     - ``build/layout/7_final.odb``, ``build/layout/final.gds``

``make final`` runs every stage up to the GDS in about a minute on eight
threads. Each stage from the clock tree on writes its timing reports to
``build/layout/reports/``, among them ``N_name.endpoints.txt``, which lists
the setup slack of every timed endpoint at the slow corner with ``scan_en``
held at 0, as sign-off holds it. The setup margins of the stages are
derived under "Stage margins" below.

The clock trees come from the tree builder. ``make final CTS_TREE=hand``
builds them by hand instead (``flow/cts_hand.tcl``), as in the fourth
clock-tree attempt, which took 0.21 ns off the insertion delay but failed the
checkpoint slack correlation and was not adopted (*Clock tree, fourth
attempt*). A new block can start from either.

One-pass tape-out database
--------------------------

Release 2.0 runs the same stages with the settings of
``flow/settings_2_0.tcl``, which add what releases 1.3 and 1.4 got from
ECOs. ``make final-2.0`` builds it in ``build/release_2_0/root``, a folder laid
out like the project's root with release 2.0's RTL and the 125 MHz constraints
under the functional mode's name, and ``make release-2.0`` adds its fill and
views. Every setting below keeps its release 1.0 value in
``flow/settings.tcl``, so releases 1.0 to 1.4 build as before. Release 2.1
runs the same settings on its own RTL in ``build/release_2_1/root`` (``make
final-2.1``, ``make release-2.1``), with a technology set-up of its own in
which Metal4 takes the mean of four layouts' fits (``R21_TRACK_SHARE`` in
``flow/release_2_1.mk``). Release 2.2 runs them on its own RTL in
``build/release_2_2/root`` (``make final-2.2``, ``make release-2.2``) with
release 2.1's technology set-up and fill part.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Stage
     - Setting
     - Release 2.0
   * - Floorplan
     - ``pin_table``
     - Pins from ``flow/pins_1_4.txt``, release 1.4's pin shapes, written by
       ``make pin-table-2.0`` (``flow/pin_table.py``)
   * - Placement
     - ``place_repair_setup``, ``place_gate_early``
     - Setup repaired to the stage's margin, each clock gate clocked
       0.80 ns ahead of the registers
   * - Placement
     - ``spare_plan``
     - Spare cells after global placement, their flops stitched into the
       chains (``flow/spare_cells.tcl``, ``flow/spares_2_0.tcl``)
   * - Clock tree, global route, routed repair
     - ``capture_sdc``
     - Capture timed and repaired at both corners beside func and shift
   * - Global route
     - ``grt_repair_short_only``
     - Setup repaired only when a path is short of the margin
   * - Detailed route
     - ``row_fill_cells``
     - ``sg13g2_decap_4`` ahead of the router, spacers in the narrower gaps
   * - Routed repair
     - ``route_eco_rounds``
     - ``flow/route_eco.tcl`` between detailed route and the final stage,
       checkpoint ``6_eco``

The routed repair reads the detailed route's extraction and runs while setup
is short of the ECO margin or hold is negative in any mode, three rounds at
most. A round takes out the fillers and decaps, locks every placed cell,
repairs design rules, setup and hold, places the new and resized cells, puts
fillers and decaps back in the gaps, takes up the wires of each net whose
pins changed, and routes those nets again.

``make tech``, ``make synth`` and ``make equiv`` build the first two stages
and prove a netlist equal to the RTL. ``make equiv EQUIV_NETLIST=FILE``
proves a later netlist, for example the placed and stitched one. Synthesis
takes ``WINDOW`` from the RTL unless ``make synth WINDOW=32`` overrides it.

ECO stage
---------

A change after hand-over is made as an engineering change order on the
routed database that the chip holds, so that everything the chip already
has stays as it is. Release 1.1 is an ECO on release 1.0's final database,
and release 1.2 one on release 1.1's (*Cheddar-MAC specification*, section
"Releases"). The RTL and bench changes of each release stand as patches in
a folder of their own (``eco/1.1``, ``eco/1.2``), and a release's patches go
on top of those of the release before it. The frozen design's files are
never edited, so ``make final`` still rebuilds release 1.0 byte for byte,
and ``make eco`` release 1.1. One make template in ``flow/eco.mk`` and one
stage script serve every release. ``make eco`` (release 1.1) and ``make
eco-1.2`` run these steps, in ``build/eco/`` and ``build/eco_1_2/``:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Step
     - Script
     - Result
   * - Patched copy of the RTL, bench and model, with a design file that
       names the copy
     - ``flow/eco.mk``
     - ``source/``
   * - Synthesis of the copy with release 1.0's script and settings
     - ``tools/synth.tcl``
     - ``synth/cheddar_mac.v``
   * - Registers whose next state changed against the release before, and
       new registers
     - ``tools/netlist_compare.sh``
     - ``compare/report.json``
   * - The cells to bring in: new registers, and the changed registers'
       cones down to the nets that the start database already holds
     - ``flow/eco_cones.py``
     - ``cones.json``
   * - The ECO stage on the start database
     - ``flow/eco.tcl``
     - ``layout/8_eco.odb``, ``.def``, ``.v``, SPEF
   * - GDS and a picture with the added cells in red
     - ``scripts/merge_gds.py``, ``scripts/eco_picture.py``
     - ``layout/final.gds``, ``8_eco.png``
   * - Hand-off views
     - the flow's own view scripts
     - ``root/build/handoff/``

Each release has its own settings in ``flow/eco.mk``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - Release 1.1
     - Release 1.2
   * - Start database, and the netlist compared with
     - ``build/layout/7_final``, ``build/synth/cheddar_mac.v``
     - ``build/eco/layout/8_eco``, ``build/eco/synth/cheddar_mac.v``
   * - Prefix of new cell and net names (``ECO_PREFIX``)
     - ``eco_``
     - ``eco_1_2_``
   * - Cones cut at nets of (``ECO_MATCH``)
     - the same structure
     - the same structure or logic
   * - Nets that repair may buffer (``ECO_REPAIR``)
     - any
     - those the change touched
   * - Nets timed on their extraction at a checkpoint (``ECO_CHECKPOINT``)
     - those with wires
     - those whose pins and places stay
   * - Sign-off configuration
     - ``signoff/cheddar_mac_eco.toml``
     - ``signoff/cheddar_mac_eco_1_2.toml``

Release 1.1 keeps the settings it was built with, so that it rebuilds byte
for byte. The later settings came out of release 1.2's runs
(*ECO of release 1.2*).

The comparison pairs the registers of the two netlists and lists each one
whose next state differs. Where that difference shows only in a run that no
short trace from reset reaches, as for release 1.2, the differing points
under the pairing count, as long as every other point is decided. A new
register that feeds a changed point stops the comparison, so a second run
cuts the new registers into inputs of both netlists.

A cone stops at every net whose logic the start database already holds.
By structure, that is a net driven by the same gates from the same
registers and ports, with buffers as wires and inverter pairs cancelled.
Synthesis of a patched RTL maps much of the unchanged logic anew, and few
inner nets then match gate for gate. By logic, a net also matches when its
values over 4,096 random patterns of the registers and ports equal those of
a database net, or an inverter is added where they are the complement. Nets
that are 0 or 1 on fewer than 64 patterns match only by structure, and the
routed netlist is proved against the synthesized one at sign-off. For
release 1.2 that cut the cones from 1,175 cells to 262.

The stage locks every cell of the start database and marks it don't-touch
while it repairs, so no old cell moves or changes size. It creates the new
cells and nets, connects the changed registers' data pins to their new
cones, and sweeps the old cones from those pins back, as far as nothing
else reads them. Each new cell starts at the centre of what it connects to
and is then legalised among the locked cells. A cell whose nets all have
more than 24 pins takes its place from those nets. A new register takes the
nearest leaf of its clock's tree with fewer than 8 sinks. A new clock gate
sits among its registers, takes its clock at the same level of the tree as
the nearest gate of its unit, and gets a tree as deep as that gate's, with
leaves of at most 8 registers. New flops take the scan enable from the
nearest net of its tree and join the shortest chain at its head, as long as
that chain stays within the longest one. The fillers that no new cell needs
go back with their names and places, and the gaps are filled anew.

Two settings serve release 1.3, which changes no logic. With
``ECO_SPARES`` (``flow/spares.tcl``) the stage places a group of spare cells
at the centre of each listed unit's registers, legalised onto the nearest
free sites with the old cells locked, ties every input low through tie
cells of the group (at most eight pins each) and marks the spares and their
tie nets don't-touch. The spare flops' clocks are tied too, so they join no
tree and no chain. With ``ECO_CAPTURE`` the stage also times the scan
capture mode at both corners, and a capture hold miss keeps the repair
rounds going like a func one. With ``ECO_DECAPS`` (``sg13g2_decap_4`` for
release 1.3) the stage ends, after the last round is routed, by putting
decap cells where fillers stood, for the kit's Activ and Metal1 density
(*Cheddar-MAC specification*, section "Metal fill"): it writes the routed
DEF, ``flow/decap_select.py`` cuts each filler named in
``ECO_DECAP_SLOTS`` (8 sites: two slots, 4 sites: one) into slots of the
decap's width and keeps a slot for the decap where the decap's Metal1, its
rails left out, stays ``ECO_DECAP_CLEARANCE`` (0.25 um) from every other
Metal1 shape of the routed DEF read with the LEF views (wires, vias, cells'
pins and obstructions; the widest Metal1 spacing of the technology LEF is
0.22 um), and puts ``ECO_DECAP_SPACER`` (``sg13g2_fill_4``) in the others.
The stage swaps the fillers for that list, joins the new cells to the
supplies and checks the placement; no wire changes, and sign-off's router
check and DRC judge the result. Releases 1.1 and 1.2 set none of the three
and rebuild as before. Decaps are spacer cells like the fillers, so the
stage's ``remove_fillers`` takes them out too. From release 1.4 on the stage
counts an earlier ECO's decaps (``*DECAP_*``) among the fillers it puts back
where no new cell stands, so a base-layer release that starts from release
1.3's database keeps them without a setting of its own. Releases 1.1 to 1.3
start from databases without decaps and rebuild as before; no base-layer
release has started from release 1.3's database yet, so that path has run
only in its releases' rebuilds.

The patch is routed as placed first, and repair then runs in rounds on the
extracted wires with the ECO margin, at least once and until setup meets
that margin and hold meets, four rounds in all at most. The start
database's cells are marked don't-touch during repair, so it buffers and
sizes only the new cells and the nets the patch touched. Repair of the
touched nets alone also holds every other net, and runs setup repair again
within the round while it misses the margin. New cells are legalised with a
site of room on each side, so that repair can size them up in place. Every
net whose pins or whose cells' places differ from the start of the round
loses its wires and is routed again.

Each repair round writes a checkpoint after its global route
(``8_eco_grt2``, ``8_eco_grt3`` and so on). It times the nets that kept
their wires on the previous round's extraction and the rest on the global
route's estimate. The incremental global route also takes up the wires of
nets whose cells were only resized, so the later setting times every net
whose pins and places stay on its extraction. The estimate is right on
average but off by about 20% on single nets. Along release 1.1's 28-gate
ripple those errors added up to more than the 0.26 ns of the correlation
target, and on one old net of release 1.2, driven by a weak cell, 29% light
made 0.30 ns.

The stage fails on any router or antenna violation, and ``make eco`` fails
when the cells it removed differ from the list committed as the frozen
check's exceptions. ``make eco-exceptions`` (``make eco-exceptions-1.2``)
writes that list anew from the stage's ``reports/removed_cells.txt``, to be
reviewed and committed with the change.

The views and the project's checks of each release run in its ``root/``, a
folder laid out like the project with the ECO's database under the final
stage's names, so that the flow's own scripts serve it as they are.
``make eco-checks`` (``make eco-checks-1.2``) runs the project's checks there
against the release's sign-off.

Metal-only mode
~~~~~~~~~~~~~~~

A release whose fix uses the spare cells alone (release 1.4) sets
``ECO_METAL_x`` to a plan, ``eco/1.4/spares.txt``. The plan lists the fix as
gates by kind, with the nets of each pin, and the pins of existing nets that
change driver or move to a new net. ``flow/spare_select.py`` maps each gate,
in the plan's order, to the nearest free spare of its kind, measured from
the middle of the cells it connects to, and writes the mapping and a report
of distances and net lengths (``spares.rpt``). The stage then runs in its
metal-only mode: it takes no filler out, locks nothing new, rewires the
spare pins from their tie nets as the mapping says, takes up the wires of
every net whose pins changed, routes those again (global route in its
incremental mode, then the detailed router), and runs no repair, since
repair inserts cells. Spares and tie nets stay marked don't-touch. One
checkpoint, ``8_eco_grt1``, times the changed nets on the global route's
estimate and the others on the start database's extraction, and the
extracted end follows. The sign-off configuration's ``[frozen]`` table
keeps ``base_layers`` against the start DEF, and its ``layers``, the layers
whose wires it holds, name TopVia1, TopMetal1, TopVia2 and TopMetal2, so
that the change is limited to Metal1 to Metal5 and their vias. A first
configuration that listed Metal1 to Metal5 there (run X10) failed on every
changed wire, since sign-off reads the list as layers to hold.

A fix in metal needs a spare of each kind within a few hundred micrometres
of the logic it joins. The plan gives its figures in the specification
(section "Release 1.4"), and ``make check-eco-masks-1.4`` compares the
filled GDS with the release before, layer by layer, and fails when any mask
but Metal1 to Metal5 and Via1 to Via4 changed.

Metal fill stage
----------------

The fill comes from the kit's own generator, ``filler.py`` with its three
macros, run from the installed PDK. It fills only inside the hole of a seal
ring (EdgeSeal) and keeps out of the nofill layers (datatype 23), so the
stage prepares an input for it, runs it, and takes its fill into a copy of
the release's GDS. The database keeps no fill. ``flow/fill.py`` runs the
steps in order, the three generator steps side by side, and ``flow/fill.mk``
calls it once for each release with that release's inputs and settings.
``make fill-1.3`` fills release 1.3's ``8_eco.def`` and GDS in
``build/eco_1_3/fill/``, ``make fill-2.0`` release 2.0's ``7_final.def`` in
``build/release_2_0/fill/``, and ``make fill-1.2`` is the trial on release
1.2's layout, in ``build/fill_1_2/``:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Step
     - Script
     - Result
   * - The project's extraction of the unfilled layout (equal to
       sign-off's), and the nets of the setup paths under
       ``--critical-slack`` on it at the slow corner in func
     - ``scripts/extract_routed.tcl``, ``flow/fill_critical_nets.tcl``
     - ``critical/rcx_slow.spef``, ``critical/nets.txt``
   * - The block's GDS with a seal-ring frame around the die and nofill
       markers over the keep-outs, for the metal steps. The die with one
       nofill box for each instance, for the Activ and GatPoly step
     - ``flow/fill_prepare.py``
     - ``work/metal_in.gds``, ``work/activ_in.gds``
   * - The kit's generator on each input, the three steps at once: Activ
       and GatPoly, Metal1 to Metal5 with the distances of its dialog, and
       the top metals in passes
     - ``filler.py``, ``flow/fill_distances.rb``, ``flow/fill_passes.py``
     - ``work/activ_out.gds``, ``work/metal_out.gds``, ``work/top_out.gds``
   * - Fill shapes (datatype 22) flat into the top cell of a copy of the
       GDS, and the list of the metal fill rectangles
     - ``flow/fill_merge.py``
     - ``final.gds``, ``fill_metal.txt``, ``fill.log``
   * - Densities before and after, whole die and 800 um windows
     - ``scripts/fill_density.py``
     - ``density.txt``

The Activ and GatPoly step did not end within half an hour when given a
whole die of this size. Device layers never go over a cell, and the filler
cells carry Activ and GatPoly of their own, so that step gets the die and
one nofill box for each instance (its device layers grown by 1.5 um, the
largest distance that the kit's fill keeps from them) and ends in seconds.

The generator's Metal step asks for its fill-to-fill distances in a dialog
when KLayout has a main window, and takes 1.5 um on Metal1 and Metal2 and
2.0 um on Metal3 to Metal5 in batch mode, which leaves this block under the
kit's density minima on every metal (run F3). ``flow/fill_distances.rb``
runs the generator unchanged from the PDK in batch mode and stands in for the
dialog's Qt widgets (the application reports a main window, the dialog's
fields take the given distances and its ``exec`` accepts), so the
generator's own code reads ``--metal-distances`` as if typed and raises
any value under its rule M*Fil.b (0.42 um) to 0.42. The script fails if the
generator shows no dialog or one with another number of fields, so a new
version of the kit's macro cannot silently fall back to its batch distances.
Its distance from drawn metal stays the generator's 0.42 um.

Dense fill costs setup where it lands beside weakly driven long wires. The
stage therefore lists the nets of every setup path under
``--critical-slack`` (one path an endpoint, on the unfilled extraction
that equals sign-off's) and keeps ``--critical-keepout`` of fill-free room
around their wires, on their own layer and the layers above and below, where
fill would face them across the dielectric. On release 1.3 that is 4,116
nets of 1,353 paths, and the keep-out costs 3.0 points of Metal4 density
and under 1 point on the other layers (runs F4 and F6).

The top metals' fill squares (5 x 10 um on a grid of 8.05 x 13.05 um that
is fixed to the origin) fit between the supply straps only where a grid row
happens to fall into a gap. TopMetal2's straps are 6 um wide on a 25.2 um
pitch, so one pass filled only 0.8% of the die. The stage therefore runs
the generator's top-metal step five times on copies of its input shifted by
a fifth of the grid, each pass seeing the fill of the passes before as drawn
metal, so that the generator's own 3 um distance holds between passes too.
On release 1.3 that took TopMetal2 from 23.4% to 26.0%, above the kit's 25%.
At the batch distances the metal layers gained nothing from more passes: a
second pass on a shifted copy found no room left on Metal1 to Metal5.

``fill_metal.txt`` has one line for each metal fill rectangle: the layer's
name in the technology LEF (``Metal1`` to ``Metal5``, ``TopMetal1``,
``TopMetal2``), then x1, y1, x2 and y2 in units of 1/1000 um.

The settings are options of ``flow/fill.py``, whose defaults below serve every
release but 1.4, which sets its own in ``FILL_OPTIONS_1.4``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Option
     - Default
     - Meaning
   * - ``--layers``
     - all nine
     - Layers whose fill is taken, from ``Activ GatPoly Metal1`` to
       ``TopMetal2``. A step with none of its layers listed is skipped
   * - ``--edge``
     - 3.05 um
     - Fill-free margin inside the die edge
   * - ``--clock-keepout``
     - 2.0 um
     - Clear space around the wires of every net that the DEF marks
       ``USE CLOCK``, on the wire's own layer
   * - ``--macro-layers``
     - Metal1 to Metal4
     - Layers kept clear over each SRAM
   * - ``--macro-pin-band``
     - 10 um
     - Depth of the band kept clear on Metal1 to Metal5 outside each
       SRAM's pin edge (the bottom edge of the macro as drawn)
   * - ``--device-margin``
     - 1.5 um
     - Growth of each instance's device layers for the Activ and GatPoly
       step
   * - ``--top-passes``
     - 5
     - Passes of the top-metal step, each shifted by that share of the grid
   * - ``--metal-distances``
     - 0.45 um five times
     - Fill-to-fill distance of the Metal step on Metal1 to Metal5, given
       through the generator's dialog; empty runs the generator's batch
       mode as it is
   * - ``--critical-slack``
     - 2.0 ns
     - Setup slack under which a path's nets keep fill further off
   * - ``--critical-keepout``
     - 2.0 um
     - Clear space around those nets' wires, on their layer and the layers
       above and below
   * - ``--reuse``, ``--reuse-layers``
     - none
     - Filled GDS of the release before, and the layers whose fill is taken
       from it as it is. Release 1.4 keeps release 1.3's Activ, GatPoly,
       TopMetal1 and TopMetal2 fill and sets ``--layers`` to Metal1
       to Metal5
   * - ``--critical-kept``, ``--critical-before``
     - none
     - Keep-out net list and DEF of the release before. This release's own
       list is cut to the nets whose pins or wires differ from that DEF
       (``flow/fill_changed_nets.py``), and the kept list is added, so that
       fill changes only near changed wires. Release 1.4 keeps release 1.3's
       4,116 nets. A first fill that took its whole own list changed fill
       far from the patch, around nets whose slack the patch had moved

The reasons for these values are given in *Cheddar-MAC integration notes*,
section "Metal fill". Sign-off judges the densities (``[decks] density``),
so the stage only measures them. ``make check-fill-topmetal2-1.3`` runs the
TopMetal2 check on the filled GDS.
``make check-fill-chip-1.2`` places the filled block in a small chip with a
seal ring and the nofill markers that the integration notes ask for, runs
the generator's metal steps over it, and fails if any new fill lands on the
block. The ``-broken`` twin of each of these two checks must fail, on the
unfilled GDS and on a chip without the markers.

Timing with fill
----------------

Sign-off extracts the database, which holds no fill, and its extractor
leaves out fill shapes even where the database has them (a DEF with 12,800
fill squares gave a byte-identical SPEF, and on signoff 1.6d one with 20,000,
which sign-off's own exported database kept, gave the same, run FP2). It does count the wires of a
special net. ``scripts/extract_routed.tcl`` therefore takes the fill list as
the wires of one special net of type GROUND, in a session that writes
nothing back, and writes the nominal SPEF with the slow and fast copies
scaled as the flow scales its own. Grounded fill couples more than floating
fill, so the setup figures are pessimistic. Hold gains from the added
capacitance, so for hold the unfilled figure (sign-off's) is the bound, and
the lower of the two is quoted. ``scripts/fill_timing.tcl`` then times
the final netlist on that extraction with sign-off's constraints, one
session for each mode (func, shift, capture) and corner (slow, fast), as
sign-off does, and the same without fill. ``scripts/fill_table.py`` fails
on a negative slack with fill, on a missing or unreadable session, and on an
unfilled figure more than 5 ps from sign-off's own, which shows that the
sessions time the layout as sign-off does. ``make eco-fill-checks-1.3`` runs
them on release 1.3, with the fill's capacitance per layer and on the worst
paths (``scripts/fill_capacitance.py``) and the layer RC fit on the filled
extraction, and ``make fill-checks-selftest`` shows each of them failing on
a bad input.

Release 1.3's hand-off SPEF and Liberty come from the filled extraction
(``make eco-views-1.3`` passes the fill list), and its checkpoint slack
correlation compares the checkpoints with the timing with fill rather than
with sign-off's.

Fill's part of the RC table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's RC table (``build/tech/tech.tcl``, from the OpenRCX bundles)
describes unfilled wires. At the fill stage's density of release 1.3 the
layer fit of the filled extraction reads Metal3 14.8% and Metal4 11.5% over
the table, past the requirements' 10%, where the unfilled fit reads at most
5.4%. Fill's part of each layer is therefore measured as the filled fit over
the unfilled fit on the same 26,208 routed nets (run FC3):

.. list-table:: Fill's part of the wire capacitance, release 1.3's fill (%)
   :header-rows: 1

   * - Layer
     - Unfilled fit (fF/um)
     - Filled fit (fF/um)
     - Fill's part
   * - Metal1
     - 0.1824
     - 0.1818
     - 0 (−0.3, noise)
   * - Metal2
     - 0.1468
     - 0.1472
     - +0.3
   * - Metal3
     - 0.1496
     - 0.1660
     - +11.0
   * - Metal4
     - 0.1348
     - 0.1476
     - +9.5
   * - Metal5
     - 0.1407
     - 0.1487
     - +5.7

``flow/tech/fill_rc.txt`` holds the parts, and the layer RC check of a
filled layout (``make eco-fill-checks-1.3``) judges the table with them
added: the largest error is then Metal3's −5.5%, the same as unfilled. Since
the part was measured on this very layout, that alone would be circular, so
the check also measures the part again (filled fit over unfilled fit) and
fails where it differs from the file by more than 2 points on a layer: the
fill of run F4, without the keep-out from near-critical nets, would fail on
Metal4 (+12.3% against +9.5%). The technology set-up itself is unchanged, so that releases 1.0 to 1.2 rebuild
byte for byte; a stage that estimates wires on a layout that will be filled
multiplies the table's capacitance by these parts. No stage of this project
does so yet: release 1.3's ECO estimated its few new wires before the fill,
on the table without the part, which reads −14.8% on Metal3 against the
filled extraction. The parts hold for the stage's settings of release 1.3
only; a fill with other distances or keep-outs, or other routing, must be
measured again. Releases 2.0 and 2.1 are two layouts of one flow with the
same settings, seven flops apart, and their parts differ by up to 3.6
points (Metal4 +8.9% and +12.5%, ``flow/tech/fill_rc_2_0.txt`` and
``fill_rc_2_1.txt``), so the part belongs to the routed layout, and a stage
that used it would need about 4 points of margin.

Fill's part of the stage margins is the setup that fill takes from the
endpoints that repair works on. With the keep-outs of release 1.3 it is at
most 0.10 ns on the 500 worst endpoints (a clock gate's enable in the
counters; mean 0.023 ns) and 7 ps on the worst path (run FC3). Part G in
"Stage margins" below.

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
``$FLOW_HOME/platforms/ihp-sg13g2``. It is meant to remove cells and tighten
values against the platform, and it does so item by item in the table below
with three exceptions: the wire resistance, the capacitance of Metal2 to
Metal4, and two filler cells. The wire values are explained under "Wire
resistance and capacitance", and the fillers under "Cell lists".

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

.. list-table:: Generated set-up against the platform, build of run W5
   :header-rows: 1
   :widths: 14 22 30 20 14

   * - Item
     - Final run
     - Rule
     - Platform
     - Against it
   * - Don't-use
     - 15 cells
     - The platform's list, and every cell of the slow Liberty with a latch
       (5) or a three-state output (6)
     - ``DONT_USE_CELLS``, 4 cells
     - removes 11
   * - Clock buffers
     - ``sg13g2_buf_4``, ``_8``, ``_16``
     - Buffers not barred and not delay cells, whose slew at typical into a
       leaf of 40.9 fF stays under 75 ps
     - none set, any buffer
     - removes
   * - Clock root buffer
     - ``sg13g2_buf_16``
     - The clock buffer with the lowest leaf slew
     - none set
     - picks one
   * - Clock inverters
     - ``sg13g2_inv_4``, ``_8``, ``_16``
     - As the clock buffers
     - none set, any inverter
     - removes
   * - Clock gate
     - ``sg13g2_slgcp_1``
     - The first cell with ``latch_posedge_precontrol`` gating
     - ``sg13g2_lgcp_1``, mapped by ``CLKGATE_MAP_FILE``
     - the twin with a test input, which scan needs
   * - Hold buffers
     - 4 cells
     - The delay cells and the smallest buffer, longest delay at fast into
       20 fF first
     - none set, any buffer
     - removes
   * - Tie cells
     - ``sg13g2_tiehi`` ``L_HI``, ``sg13g2_tielo`` ``L_LO``
     - The cells with a pin of function 1 or 0
     - the same
     - the same
   * - Fillers
     - ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``
     - Every spacer of the LEF that is not a decap cell, widest first
     - ``sg13g2_fill_1``, ``_2``, ``sg13g2_decap_4``, ``_8``
     - removes the decaps, adds ``_4`` and ``_8``
   * - Via resistance
     - 20 ohm a cut on ``Via1`` to ``Via4``, 4 and 2.2 ohm on ``TopVia1``
       and ``TopVia2``
     - The LEF's, as OpenRCX takes them
     - 2, 0.4 and 0.22 ohm
     - tightens tenfold
   * - Wire values
     - Table below, by layer
     - OpenRCX on test bundles
     - ``setRC.tcl``
     - see below
   * - Capacitance by corner
     - 1.12, 1.0, 0.88
     - The kit's max and min rule sets against the nominal
     - one set for every corner
     - tightens at slow
   * - Setup margin
     - 0.25 ns at the clock tree and at global route
     - Table under "Stage margins"
     - 0 (``SETUP_SLACK_MARGIN``)
     - tightens
   * - Hold margin
     - 0.05 ns uncertainty, 0.15 ns on the SRAM clock pins
     - The constraints, and ``sram_hold_uncertainty`` of the settings
     - 0 (``HOLD_SLACK_MARGIN``)
     - tightens

Cell lists
----------

We add the latches and the three-state drivers to the platform's don't-use
list, because the design has none and a stray one would break the scan swap
and the timing of both modes. The clock gate ``sg13g2_slgcp_1`` stays on the
list, since it is placed only by hand in ``mac_clock_gate``. Synthesis also
bars the scan flops and the hold buffers.

The clock gate is the kit's integrated gate with a test input ahead of its
latch, ``sg13g2_slgcp_1``. Its ``SCE`` pin takes ``scan_en``. The platform
maps inferred gates to ``sg13g2_lgcp_1``, which has no test input and
which the flow never uses.

Clock tree cells must keep the clock-pin slew under the 150 ps that sign-off
allows at the typical corner. A leaf of the tree drives at most 8 clock pins,
the kit's fanout limit. The first netlist has 3,482 flops on about 1.9 mm² of
rows, one per 560 um² on average, but the flops of a unit sit together, so we
take the 8 pins of a leaf to need about 100 um of wire. With the clock
layers' capacitance that is a load of 41 fF. We keep the buffers and
inverters whose slew at that load stays under 75 ps, which leaves the other
half of the limit for the wire to the farthest pin.

.. list-table:: Leaf slew at the typical corner, 40.9 fF, build of run W5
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

.. list-table:: Delay at the fast corner, 20 fF, build of run W5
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

The fillers leave out the platform's decap cells, which break the kit's
``M1.b`` rule when they are placed after routing. They take in the kit's
wider spacers ``sg13g2_fill_4`` and ``sg13g2_fill_8``, which the platform
does not list. Those are plain spacers like ``sg13g2_fill_1`` and ``_2`` and
fill the same gaps with fewer instances, so the list is not a subset of the
platform's, although both are spacers with supply pins only.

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
block. Its wire fills only 4 to 11% of the core's track length on Metal2 to
Metal5, so most wires have free neighbouring tracks and few wires cross
them. The exceptions are Metal2, which runs over the cells' own Metal1 pins
and rails, hence the dense Metal1 crossing in its bundle, and Metal1 itself,
which holds only short pin-access pieces beside that same cell metal.

``make check-layer-rc`` fits each layer's resistance and capacitance per um
to the OpenRCX extraction of the routed nets, from each net's wire length by
layer. On the final run it fitted 25,512 nets:

.. list-table:: Wire table against the routed block, run W5
   :header-rows: 1

   * - Layer
     - Share of wire
     - R table / fit (ohm/um)
     - C every track (fF/um)
     - C table / fit (fF/um)
     - C table against fit
   * - Metal1
     - 4.3%
     - 0.689 / 0.688
     - 0.224
     - 0.176 / 0.183
     - −3.8%
   * - Metal2
     - 22.1%
     - 0.441 / 0.440
     - 0.241
     - 0.142 / 0.139
     - +2.2%
   * - Metal3
     - 41.0%
     - 0.441 / 0.442
     - 0.269
     - 0.141 / 0.150
     - −5.8%
   * - Metal4
     - 12.4%
     - 0.441 / 0.437
     - 0.238
     - 0.131 / 0.125
     - +4.8%
   * - Metal5
     - 20.2%
     - 0.441 / 0.441
     - 0.264
     - 0.137 / 0.139
     - −1.4%

The resistance is within 1.0% of the fit and the capacitance within 5.8% on
every signal layer. The earlier table took the mean of the two bundles on
every layer, which was 38 to 54% above the routed fit on Metal2 to Metal5,
and *Wire table and slack correlation* gives the study of crossings behind
the present one. Neighbours matter far more than crossings, so the capacitance should be
fitted again if the block becomes much more crowded.

The kit's rules give 0.44 ohm/um on Metal2 to Metal5, below the LEF's sheet
resistance (0.515 ohm/um at minimum width) and far below the platform's
``setRC.tcl``. Its capacitance on Metal2 to Metal4 is also below the
platform's, even at the slow corner's 1.12. These are the exceptions to
"only tightens", and we take them because the requirement is to stay within
10% of OpenRCX and sign-off extracts with these rules. The platform's values
come from a fit over other designs.

.. list-table:: Nominal wire values against the platform's setRC.tcl
   :header-rows: 1

   * - Layer
     - R ours / platform (ohm/um)
     - C ours / platform (fF/um)
     - Against it
   * - Metal1
     - 0.689 / 8.55
     - 0.176 / 0.000
     - R lower, C higher
   * - Metal2
     - 0.441 / 2.54
     - 0.142 / 0.169
     - both lower
   * - Metal3
     - 0.441 / 1.54
     - 0.141 / 0.183
     - both lower
   * - Metal4
     - 0.441 / 0.631
     - 0.131 / 0.166
     - both lower
   * - Metal5
     - 0.441 / 0.684
     - 0.137 / 0.086
     - R lower, C higher
   * - Signal estimate
     - 0.441 / 2.07
     - 0.142 / 0.173
     - both lower
   * - Clock estimate
     - 0.441 / 2.49
     - 0.134 / 0.145
     - both lower

Vias take the LEF's resistance. OpenRCX reads the LEF's values from the
database, so the extraction and the estimate agree, and the fit of the
routed block gives 20.0 to 20.1 ohm a cut on ``Via1`` to ``Via4``.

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
   * - G
     - Fill, for the last stage before the fill stage, on release 1.3's
       fill with its keep-outs (section "Timing with fill"); none for a
       layout that is not filled
     - 0.10 ns

The final run puts the wire share of a worst path higher than 0.6 ns.
Scaling every wire's capacitance in sign-off's extraction by 1.1 lowers the
worst setup slack by 0.14 ns (*Cheddar-MAC integration notes*, section "Metal
fill"), so a 10% error on every layer would cost 0.14 ns rather than the
0.06 ns of part D. The errors measured on the routed block are at most 5.8%,
and the gaps below show what the parts come to in practice.

The margins of the stages add up these parts. Beside each margin stands the
largest optimistic gap to sign-off on the 500 worst sign-off endpoints (slow
corner, func mode) that was measured at that checkpoint on the final run, and
the mean gap. A positive gap means that the checkpoint was optimistic.

.. list-table:: Stage margins against the measured gap, run W5 (ns)
   :header-rows: 1

   * - Stage
     - Parts
     - Margin
     - Used by its repair
     - Largest gap
     - Mean gap
   * - Placement
     - A, B, C, D, F
     - 0.40
     - no
     - +0.579 (+1.124 at clock-gate enables)
     - +0.129
   * - Clock tree
     - B, C, D, F
     - 0.25
     - yes
     - +0.226
     - +0.002
   * - Global route
     - B, C, D, F
     - 0.25
     - yes
     - +0.214
     - −0.004
   * - Detailed route
     - E, F
     - 0.08
     - no
     - +0.004
     - −0.017
   * - ECO (run X5)
     - E
     - 0.04
     - yes
     - +0.072 (second round's global route)
     - −0.021
   * - ECO of release 1.2 (run X6)
     - E
     - 0.04
     - yes
     - +0.026 (second round's global route)
     - −0.030

The gap narrows toward sign-off as the margins do, from 0.226 ns at the clock
tree to 0.004 ns once the block is routed and extracted, so the routed stages
need little margin.

The ECO repairs on the previous round's extracted wires, so its margin
covers part E alone. Release 1.3's ECO precedes the fill and kept the
margin of 0.04 ns without part G: against the timing with fill its
checkpoints read at most 0.102 ns optimistic (second round's global route)
and 0.085 ns routed, inside the correlation limit, because its estimates lie
0.13 ns under sign-off's slack on the worst paths, and the worst path keeps
+0.208 ns with fill (run FC3). A later ECO whose estimates lie closer would
need the 0.14 ns of E and G. Its checkpoints after global route came out
pessimistic on the whole, with the largest optimistic gap at 0.072 ns on
release 1.1 and 0.026 ns on release 1.2.

Global route times on the placement estimate, so part B still applies there
and its gap is that of the clock tree. Its margin was 0.15 ns, 0.06 ns short
of the measured gap, and is now 0.25 ns, the clock tree's. Its repair finds
no setup violation on the final run with either margin (worst setup slack
+0.449 ns), and a rebuild with 0.25 ns gave the same routed DEF byte for
byte.

Two points still do not rest on the data:

* Placement repairs no setup, and its margin is set but not used. Its
  checkpoint writes no endpoint list, so its gap was measured apart on the W5
  build with the same rules (ideal clocks, placement estimate, ``scan_en``
  held at 0). 56 of the 500 endpoints were more than 0.26 ns optimistic, the
  worst on ``u_rx_release.buffer_read[1]``, and the enables of four clock
  gates read 1.1 ns optimistic, because an ideal clock reaches the gate as
  late as the flops behind it. A first estimate of 0.40 ns would not have
  covered that.
* Detailed route repairs nothing either, so its 0.08 ns is not used. The
  routed checkpoint reads up to 0.127 ns pessimistic, which would make a
  repair there do needless work.

Release 2.0 closes both points for the flow that later blocks inherit. Its
placement repairs setup to the margin, times each clock gate's enable against
the gate's early clock (``place_gate_early``), and writes
``3_place.endpoints.txt``. On its first one-pass layout (run L1) the
placement checkpoint read at most 0.442 ns optimistic, so the margin was
derived again as 0.45 ns. The next layout (run L2) showed why the clock
tree's checkpoint can drift: the global-route repair sized all cells for area
and slack, 1,049 of them down, after the tree had timed them, and one
endpoint read 0.32 ns optimistic. Global route now
repairs only when a path is short of its margin (``grt_repair_short_only``).

.. list-table:: Stage margins against the measured gap, release 2.0, run R3 (ns)
   :header-rows: 1

   * - Stage
     - Margin
     - Used by its repair
     - Largest gap
     - Mean gap
   * - Placement
     - 0.45
     - yes
     - +0.125
     - +0.081
   * - Clock tree
     - 0.25
     - yes
     - −0.069 (pessimistic)
     - −0.007
   * - Global route
     - 0.25
     - only when short
     - −0.069 (pessimistic)
     - −0.007
   * - Detailed route
     - 0.08
     - no
     - −0.106 (pessimistic)
     - −0.005
   * - Routed repair
     - 0.04
     - yes
     - −0.106 (pessimistic)
     - −0.005

Run R3 measures against sign-off's timing of the unfilled layout. On run R1,
before release 2.0 had its own Metal3 value, the placement gap was +0.354 ns
and the clock tree's +0.104 ns. The other margins stand, since no
measurement asks for a change.

Release 2.0's table differs from release 1.0's in one value. Its routing
fills Metal3 more densely, and on its layout R2 the layer fit put Metal3's
capacitance 10.3% over the table, past the requirement's 10%. The table
then takes Metal3 an eighth of the way from the bundle on every second track
to the bundle on every track: ``TECH_TRACK_SHARE`` names the layer and the
share for ``flow/tech/make_tech.tcl``, and ``make tech-2.0`` writes the
set-up into ``build/tech_2_0/``. On R3 every layer lies within 6.1%.

Correlation
-----------

Two figures are measured on every routed run with sign-off's files. The
pre-route resistance and capacitance of each layer must lie within 10% of
OpenRCX on this block's routed nets, and from the clock tree on, each
checkpoint's setup slack on the 500 worst sign-off endpoints must lie within
0.26 ns of sign-off. Both held on the final run.

.. list-table:: Correlation figures, run W5
   :header-rows: 1

   * - Figure
     - Limit
     - Final run
   * - Pre-route R per layer against OpenRCX
     - 10%
     - within 1.0% on Metal1 to Metal5
   * - Pre-route C per layer against OpenRCX
     - 10%
     - within 5.8% on Metal1 to Metal5 (Metal3 −5.8%)
   * - Setup slack at ``4_cts`` against sign-off
     - 0.26 ns
     - largest +0.226 ns, 0 endpoints beyond
   * - Setup slack at ``5_grt``
     - 0.26 ns
     - largest +0.214 ns, 0 endpoints beyond
   * - Setup slack at ``6_drt`` and ``7_final``
     - 0.26 ns
     - largest −0.127 ns, 0 endpoints beyond

The largest gaps at the clock tree and at global route are on the release
logic beside the north SRAM band (``u_rx_release.buffer_read[1]``). Long
nets in the SRAM channels are crowded by their neighbours and extract at
0.19 fF/um at the slow corner, against 0.16 fF/um elsewhere, which the
placement estimate cannot see. Those nets read 20 to 23% low at both
checkpoints.

On a new block both figures come from two make targets after a whole
sign-off run of the final build, which leaves sign-off's own extraction and
timing in ``build/signoff/<top>/``. Both read ``build/layout/7_final.def``
of the same build, and the first also its ``build/tech/tech.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make check-layer-rc``
     - Extracts the final DEF with OpenRCX and the kit's rules into
       ``build/checks/routed_nominal.spef``, fits each layer's R and C per
       um from the wire length of every routed net by layer, and writes the
       table above to ``build/checks/layer_rc.txt``
   * - ``make check-slack-correlation``
     - Compares the ``N_name.endpoints.txt`` of every checkpoint from
       ``4_cts`` on with the setup slack of sign-off's session (func, slow),
       on sign-off's 500 worst endpoints, and writes
       ``build/checks/slack_correlation.txt`` with a list per endpoint in
       ``build/checks/slack_correlation/``. It fails unless sign-off judged
       the same DEF.

A new top sets ``SIGNOFF_OUT`` to its own sign-off folder. The limits
(10%, 0.26 ns and 500 endpoints) stand at the head of the two scripts
(``LIMIT_PCT``, ``LIMIT_NS`` and ``COUNT``). The layer check judges a layer
only where it carries at least 2% of the routed wire (``MIN_SHARE_PCT``),
and prints the others as "not judged". On releases 2.0, 2.1 and 2.2 that
leaves out Metal1, with 1.0%, 1.1% and 1.2% of the wire (release 1.4:
4.2%), where the table's capacitance is 19.1%, 18.6% and 10.2% above the
fit: the requirements' 10% is missed there,
and the table was not fitted again (release notes, release 2.0, "Open
items"). Release 2.0 places its decaps before routing, and each
``sg13g2_decap_4`` covers most of its site with Metal1 supply shapes, so a
block built that way should take Metal1's value from a structure with
decaps beside it; that cause is reasoned, not measured. ``CORRELATION_LIMIT`` replaces the 0.26 ns for a checkpoint with
a margin of its own: ``make place-correlation-2.0`` holds the placement
checkpoint to ``margin,place`` of the technology set-up.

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

.. list-table:: Clock trees at sign-off, func mode, slow corner, run W5 (ns)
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
