ECO of release 1.3
==================

Release 1.3, the tape-out database, adds spare cells, timing of scan capture
and metal fill as an ECO on release 1.2's routed database,
``build/eco_1_2/layout/8_eco.odb``. It changes no RTL. The stage is the ECO
stage of every release with two settings of its own (*Cheddar-MAC flow*,
sections "ECO stage", "Metal fill stage" and "Timing with fill"). The
layout's figures are from the whole sign-off X7
(``signoff run signoff/cheddar_mac_eco_1_3.toml --record``, SIGNOFF OPEN
with 29 checks passed and ``drc`` open on the density rules alone,
20.3 minutes on 8 threads) of the build of commit ``5698611``, from the fill
stage's run F3 on the same build, and from ``make eco-fill-checks-1.3`` and
``make eco-checks-1.3`` on it at commit ``a7cf215``.

The stage
---------

The comparison of release 1.2's RTL, synthesized again, with release 1.2's
netlist is equivalent, so the ECO brings in and removes no logic::

    ECO CONES new registers 0, changed registers 0, cells 0 (0 registers, 0 ties, 0 gates), nets 0, reconnected pins 0

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Round
     - What it did
     - Nets rerouted
     - Setup (ns)
     - Hold (ns)
   * - 1
     - Places eleven spare groups (286 spares, 99 tie cells) and routes
       their 99 tie nets
     - 99 changed, no old wire taken up
     - +0.088
     - +0.038, capture +0.038
   * - 2
     - Repair finds nothing to do on the touched nets
     - none
     - +0.088
     - +0.038, capture +0.038

The slacks are the flow's own, on its extraction and corner scaling, and
release 1.2's stage ended at +0.091 ns, so the spares cost 3 ps there. The
legaliser put 85 spares more than 12 rows from their group's centre, the
furthest 155.4 um (the retry buffer's, whose registers surround four
SRAMs); no cell of release 1.2 moved. The stage took 25 s (47 s with its
hand-off views).

.. image:: ../doc/images/cheddar_mac_eco_1_3.png
   :alt: Release 1.3's ECO, the spare groups drawn over release 1.2's layout

The picture is drawn by ``scripts/eco_picture.py`` from X7's build, with
the spare and tie cells in red over release 1.2's cells.

A first stage run named each tie cell like its net. Sign-off's netlist
reader stopped on the clash (``Cannot add cell ... because a signal with the
same name was already created``) and its parasitics check then missed the 99
tie nets, so the nets became ``eco_1_3_spare_UNIT_low_N``.

Fill
----

Run F3 is ``make -j3 fill-1.3`` on the stage's GDS, 4.2 minutes. The
metal step took 138 s and 3.0 GB, the top-metal passes 14 s, the Activ and
GatPoly step 2 s. It laid 262,253 metal rectangles (Metal1 9,796, Metal2
60,348, Metal3 37,696, Metal4 58,888, Metal5 83,533, TopMetal1 9,848,
TopMetal2 2,144) and 6,076 each on Activ and GatPoly::

    fill passes: pass 0 shifted by (0.000, 0.000) um, 126: +8581 (13.15%), 134: +525 (0.80%)
    fill passes: pass 1 shifted by (1.610, 2.610) um, 126: +1139 (14.90%), 134: +269 (1.22%)
    fill passes: pass 2 shifted by (3.220, 5.220) um, 126: +76 (15.02%), 134: +810 (2.46%)
    fill passes: pass 3 shifted by (4.830, 7.830) um, 126: +52 (15.10%), 134: +540 (3.29%)
    fill passes: pass 4 shifted by (6.440, 10.440) um, 126: 0, 134: 0

.. list-table:: Density before and after fill, run F3 (%)
   :header-rows: 1

   * - Layer
     - Whole, before
     - Whole, after
     - Lowest window, after
     - Kit's minimum, whole and window
   * - Activ
     - 30.7
     - 33.0
     - 32.2
     - 35, 25
   * - GatPoly
     - 23.7
     - 25.1
     - 22.1
     - 15, none
   * - Metal1
     - 25.7
     - 28.2
     - 24.5
     - 35, 25
   * - Metal2
     - 17.9
     - 29.5
     - 23.0
     - 35, 25
   * - Metal3
     - 21.3
     - 29.0
     - 23.6
     - 35, 25
   * - Metal4
     - 20.5
     - 31.3
     - 25.8
     - 35, 25
   * - Metal5
     - 14.7
     - 27.2
     - 24.0
     - 35, 25
   * - TopMetal1
     - 14.9
     - 30.7
     - 30.3
     - 25, none
   * - TopMetal2
     - 22.6
     - 26.0
     - 25.5
     - 25, none

Sign-off's DRC with density on the filled GDS found no marker of the main
rules and these of the density rules, which ``signoff/pending`` holds::

    OPEN  drc          3 of 13 items passed, 1214 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j ... M5.j: 1 each, Min. global Metaln density [%]: 35.00.
            fail rule/M1Fil.h, M2Fil.h, M3Fil.h, M5Fil.h: 3 windows each, at (400, 800) to (1833.44, 800)

On release 1.2's layout the first fill trial (F1, one top-metal pass) also
left TM2.c failing at 23.4%. The passes on shifted copies fixed that. A
second pass of the metal step on a copy shifted by half its pitch laid
nothing new on Metal1 to Metal5, so more passes do not help there. What
caps those layers is the logic's wiring, whose gaps rarely take a 1 um
square with 0.42 um on each side, and the Activ fill, which may go only
where no cell stands (8.3% of the die). The DRC took 1,214 s on the filled
GDS against about 1,130 s without fill.

Timing, capacitance and power with fill
---------------------------------------

``make eco-fill-checks-1.3`` extracts the layout with the fill as one
grounded net, and times it with sign-off's constraints in each mode at the
slow and fast corners (1.2 minutes on 4 threads). Without fill it equals
sign-off to the picosecond::

    mode     corner     setup    filled     cost      hold    filled     cost
    func     slow     +0.2150   +0.1199  -0.0951   +0.2379   +0.2648  +0.0269
    func     fast     +2.7547   +2.7471  -0.0076   +0.0553   +0.0615  +0.0063
    shift    slow    +16.0781  +15.9540  -0.1241   +0.2387   +0.2655  +0.0268
    shift    fast    +18.3404  +18.3072  -0.0332   +0.0556   +0.0619  +0.0062
    capture  slow    +16.0781  +15.9540  -0.1241   +0.2387   +0.2655  +0.0268
    capture  fast    +18.3404  +18.3072  -0.0332   +0.0556   +0.0619  +0.0062
    FILL TIMING PASS: setup and hold met in 3 modes at 2 corners with and without fill

Capture's worst paths are the same input ports as shift's, so the two rows
agree. Fill adds 6.86 pF (2.33%) to the wire capacitance, on 20,934 of
26,208 nets. Metal4 fill adds the most (0.85%), then TopMetal1 (0.64%),
Metal2 (0.30%) and Metal5 (0.26%). The worst path, the window's range check
into ``u_tx_window.ack_ignore``, gains 2.4% (417.3 to 427.3 fF) and loses
95 ps, most of it on weakly driven last nets. The CRC paths of the ACK
frame gain 0.7 to 1.1% and lose 11 to 19 ps.

Power on sign-off's workload, timed as sign-off's power check with its
activity and the filled typical extraction in place of its own (a session of
our own), rose from 31.425 mW, sign-off's figure, to 31.537 mW: switching
power from 5.810 to 5.921 mW.

Correlation
-----------

The checkpoint slack correlation holds against the timing with fill, which
stands in for sign-off's::

    # 500 worst sign-off setup endpoints (.../fill_checks/filled/func_slow.endpoints.txt), limit 0.26 ns
    8_eco_grt2   500    500   -0.018   -0.171     0      0  pass
    8_eco        500    500   -0.020   -0.171     0      0  pass

The largest optimistic difference is +0.102 ns at the global route of the
repair round and +0.088 ns routed. The layer RC fit on the filled extraction
passes (``make eco-fill-checks-1.3``), Metal3's capacitance −9.2% against
the table and the 10% limit, where the unfilled fit of ``make
eco-checks-1.3`` reads −5.4%. At that fill's density, fill therefore added
no part to the RC table or the stage margins; the dense fill below does.

Project checks and frozen figures
---------------------------------

``make eco-checks-1.3`` passed every check on the filled layout but the
clock tree: scan chains (3,516 flops on 8 chains, 22 spare flops with a
tied clock left out) and shift, the reset check, clock slew, TopMetal2 on
the filled GDS (2,198 shapes), the LEF, Liberty (from the extraction with
fill), SPEF (equal to that extraction), identity and utilization read-back,
layer RC and the correlation above::

    CLOCK TREE FAIL: func slow: core_clk skew 0.211 ns over 0.15, core_clk insertion delay 2.009 ns over 1.50, reg_clk insertion delay 1.937 ns over 1.50

Sign-off's frozen check against release 1.2's DEF and the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Goal
   * - Cells moved
     - 0
     - 0
   * - Cells added
     - 385
     - at most 500
   * - Cells removed, resized
     - 0, 0
     - –
   * - Nets rerouted
     - 377 (99 tie nets and 278 neighbours)
     - at most 1,316

X7 ran with the first bound of 658 nets, which the review found too tight
for the repair that the cells-added goal allows (design review H6).

Dense fill and decaps (runs FT1 to FT3, F4 to F6, FC2, FC3, FP2, X8, X9)
------------------------------------------------------------------------

The batch fill of F3 left the kit's minima open. Two measures close them,
and the runs below found what the denser fill costs.

**Distances of the generator's dialog.** ``flow/fill_distances.rb`` runs
the kit's ``filler.py`` unchanged and stands in for the Qt widgets of the
Metal step's distance dialog, which batch mode does not show. The step
prints what it was asked and given::

    fill distances: dialog 'Metal Fill Distances', defaults 1.5 1.5 2.0 2.0 2.0, given 0.45 0.45 0.45 0.45 0.45

A first run at the rule's 0.42 um on F3's input (trial FT1, by hand with the
stage's scripts, not through make) raised Metal2 to Metal5 to 40.3, 40.3,
48.4 and 51.0% and Metal1 to 34.4%. Its timing with fill (the stage's
``make check-fill-timing`` on that list) added 7.56% of wire capacitance
and took the window's range check from +0.215 to −0.028 ns.

**Keep-out from near-critical nets.** Trial FT2 kept fill 1.0 um from the
wires of the 506 nets of the 41 setup paths under 0.6 ns, on their layer and
the layers above and below: the range check kept +0.112 ns at 7.44% more
capacitance, and density fell by at most 0.3 point. The stage then took the
keep-out (``FILL_CRITICAL_SLACK``, ``FILL_CRITICAL_KEEPOUT``) at 2.0 um.

**Decaps.** ``flow/decap_select.py`` reads the routed DEF with the LEF views
in 19 s and found room for a decap in 136,188 of 159,476 four-site slots
(83,119 fillers of 8 and 4 sites); the other 23,288 lie within 0.25 um of
other Metal1. The ECO stage swapped 71,211 fillers for 137,974 cells; no
wire changed, and the rebuilt databases of releases 1.1 and 1.2 kept their
checksums.

**Runs through make.** ``make -j3 fill-1.3`` on the ECO with decaps:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Settings
     - Timing with fill (func, slow)
     - Outcome
   * - F4, FT3
     - 0.45 um; the keep-out from near-critical nets was not applied (the
       recipe expanded the list's name before the release defined it)
     - +0.033 ns; 7.05% more capacitance
     - Layer RC with fill: Metal3 −16.1%, Metal4 −13.7%; checkpoint gap
       +0.282 ns at ``u_regs.axi_rdata[3]``
   * - X8
     - whole sign-off on F4's GDS with ``--record`` (23.3 min)
     - –
     - SIGNOFF FAIL on ``drc`` only: the density rules passed, and
       sign-off failed the three pending rows that no longer matched a
       failure; frozen 0 moved, 385 added; power 31.478 mW (31.425 before
       the decaps)
   * - F5, FC2
     - keep-out from the 41 paths under 0.6 ns (506 nets)
     - +0.175 ns
     - The register read paths lost up to 0.58 ns; checkpoint gap +0.262 ns
       at ``u_regs.axi_rdata[3]``, over 0.26 ns
   * - F6, FC3
     - keep-out from the 1,353 paths under 2.0 ns (4,116 nets), 5.6 min
     - +0.208 ns; 5.21% more capacitance
     - Every check of ``make eco-checks-1.3`` passes but the clock tree
       (and the identity of the GDS, until a sign-off of this GDS)

F6 laid 865,952 metal rectangles (Metal1 32,591, Metal2 163,471, Metal3
144,113, Metal4 194,401, Metal5 320,249, TopMetal1 8,983, TopMetal2 2,144);
the metal step took 163 s and 3.2 GB. Its timing with fill::

    mode     corner     setup    filled     cost      hold    filled     cost
    func     slow     +0.2150   +0.2083  -0.0067   +0.2379   +0.2858  +0.0479
    func     fast     +2.7547   +2.7498  -0.0049   +0.0553   +0.0666  +0.0114
    shift    slow    +16.0781  +16.0696  -0.0085   +0.2387   +0.2863  +0.0476
    shift    fast    +18.3404  +18.3354  -0.0051   +0.0556   +0.0668  +0.0111
    capture  slow    +16.0781  +16.0696  -0.0085   +0.2387   +0.2863  +0.0476
    capture  fast    +18.3404  +18.3354  -0.0051   +0.0556   +0.0668  +0.0111

Metal4 fill adds the most capacitance (2.18%), then Metal5 (0.98%), Metal2
(0.67%), Metal3 (0.49%) and TopMetal1 (0.44%). On the 500 worst endpoints
fill costs at most 0.102 ns (``u_counters.g_counter[10].u_gate.u_cell/GATE``,
mean 0.023 ns); the most any endpoint loses is 0.509 ns
(``u_regs.axi_rdata[7]``, 2.766 to 2.257 ns). The checkpoint slack
correlation against it::

    8_eco_grt2   500    500   -0.013   -0.172     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D
    8_eco        500    500   -0.021   -0.176     0      0  pass  u_counters.g_counter[7].value[31]$_SDFF_PP0_/D

with the largest optimistic difference +0.102 ns at the second round's
global route and +0.085 ns routed. The layer fit of the filled extraction
reads Metal3 −14.8% and Metal4 −11.5% against the flow's table; with fill's
part (``flow/tech/fill_rc.txt``, derived from this run in *Cheddar-MAC
flow*, section "Timing with fill") the largest is Metal3 −5.5%.

**The 'tool:' row, tried again (FP2).** On signoff 1.6d, a copy of the
configuration whose DEF held 20,000 of F4's Metal3 and Metal4
fill squares in a FILLS section, run ``--only parasitics`` with its own
output folder: sign-off's exported database kept the 20,000 fills, and its
three SPEFs equal those of the run without them but for the date. The row
``fill_parasitics`` stays.

**The chip's fill (F6).** ``make check-fill-chip-1.3`` runs the kit's
metal steps over a small chip that holds F6's filled block with the
integration notes' no-fill markers: 86,818 chip fill shapes around the
block, none over it. Its ``-broken`` twin without the markers puts 30,625
shapes over the block and fails, as it must (5.4 min for both).

**Whole sign-off X9.** ``signoff run signoff/cheddar_mac_eco_1_3.toml
--record`` on F6's GDS and the ECO with decaps, after the three density rows
left ``signoff/pending`` (23.0 min on 8 threads)::

    PASS  frozen       5 of 5 items passed, 104 s
    PASS  power        4 of 4 items passed, 180 s
    PASS  ir           2 of 2 items passed, 357 s
    PASS  lvs          10 of 10 items passed, 560 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS cheddar_mac_eco_1_3: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.215 ns and hold +0.055 ns as before (sign-off's extraction leaves
the fill out), 385 cells added, 0 moved, 377 nets rerouted, 31.478 mW
(+0.054 mW for the decaps), IR drop 0.032%. The record's power figure moved
from 31.4245 to 31.4784 mW, which ``--record`` wrote to ``runs/signoff.csv``.
After X9, ``make eco-checks-1.3`` passed every check but the clock tree,
the identity of the hand-off GDS with sign-off's included.

**After the second review (design review H17 to H22).** The layer RC check
of a filled layout now also measures fill's part again and holds it within
2 points of ``flow/tech/fill_rc.txt`` (measured: Metal3 +11.0%, Metal4
+9.6%, Metal5 +5.6%); its selftest fails on a part file with Metal4 at 5.0%.
``flow/fill_distances.rb`` now checks the dialog's labels and the values,
and fails as it must on a small test layout::

    0.45,0.45,0.45,0.45,0.45  rc=0
    0.40,abc,0.45,0.45,0.45   rc=1  fill distances: "0.40" is not a distance of at least 0.42 um
    0.45,0.45,0.45,0.45       rc=1  fill distances: the dialog 'Metal Fill Distances' has 5 fields, 4 distances given

``make -j3 eco-1.3`` after these changes rebuilt the ECO, the fill and the
views with the same ``8_eco.odb``, ``8_eco.def`` and filled GDS as X9's
(5.2 min), so X9 stands for them.

Not checked
-----------

No spare was used in a trial fix. Capture at speed, the chip's fill around
the block's edge with real neighbours, and fill that floats rather than
grounded were not timed.
