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
eco-checks-1.3`` reads −5.4%. Fill therefore adds no part to the RC table
or the stage margins.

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

Not checked
-----------

No spare was used in a trial fix. Capture at speed, the chip's fill around
the block's edge with real neighbours, and fill that floats rather than
grounded were not timed.
