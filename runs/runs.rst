Runs
====

Each row is one run of the whole block. Timing is at the slow corner in func
mode (hold at the fast corner) unless the stage's column says otherwise. The
record of each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - S1
     - synthesis, WINDOW 64 and 32
     - +0.12 (estimate)
     - –
     - –
     - –
     - –
     - 326,417, before scan
     - First synthesis and the choice of WINDOW
   * - P1
     - placement
     - +0.31
     - 0
     - –
     - not run
     - –
     - –
     - Placement on the designed floorplan
   * - P2
     - placement
     - +0.353
     - 0
     - –
     - 955 tracks (estimate)
     - –
     - –
     - Placement on the designed floorplan
   * - P3
     - placement
     - +0.133
     - 0
     - –
     - 12 tracks (estimate)
     - –
     - –
     - Placement on the designed floorplan
   * - P4
     - placement
     - +0.268
     - 0
     - –
     - 831 tracks (estimate)
     - –
     - –
     - Placement on the designed floorplan
   * - P5
     - placement
     - +0.397
     - 0
     - -0.55 (ideal clocks)
     - 94 tracks (estimate)
     - –
     - 377,000 after the scan swap
     - Placement on the designed floorplan
   * - B1
     - final, GDS
     - +0.938 (flow), +0.981 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 (router)
     - 444,287
     - First pass to GDS
   * - W2
     - whole sign-off of B1
     - +0.981
     - 0
     - +0.064
     - –
     - 0 (kit deck)
     - 444,287
     - First whole sign-off run
   * - B2
     - final, GDS (clock trunk and wire table)
     - +0.581 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0 (12 tracks over the held-back capacity, all with free tracks)
     - 0 (router)
     - 436,476
     - Clock trunk, and Wire table
   * - B3
     - clock tree to sign-off timing, not adopted
     - +0.416 (sign-off)
     - 0
     - +0.072 (sign-off)
     - –
     - not run
     - –
     - Clock tree, third attempt
   * - W3
     - whole sign-off of B2, recorded
     - +0.581
     - 0
     - +0.057
     - –
     - 0 (kit deck)
     - 436,476
     - Correlation figures on the final run
   * - W4
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.581
     - 0
     - +0.057
     - –
     - 0 (kit deck)
     - 436,476
     - Sign-off from a clean checkout
   * - B4
     - final, GDS (repair at global route on the placement estimate)
     - +0.375 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     - 434,066
     - Slack correlation at the clock tree and at global route
   * - W5
     - make signoff from a clean checkout of B4
     - +0.375
     - 0
     - +0.040
     - –
     - 0 (kit deck)
     - 434,066
     - Sign-off of the final layout
   * - W6
     - whole sign-off of the W5 build, recorded
     - +0.375
     - 0
     - +0.040
     - –
     - 0 (kit deck)
     - 434,066
     - Sign-off of the final layout
   * - T1
     - final, GDS, hand-built clock trees (``CTS_TREE=hand``), not adopted
     - +0.506 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 (router)
     - 439,110
     - Clock tree, fourth attempt
   * - T2
     - final, GDS, hand-built gated trees under the builder's root trees (``CTS_TREE=gated``), not adopted
     - +0.590 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 (router)
     - 427,545
     - Clock tree, fourth attempt
   * - W7
     - make signoff from a clean checkout of ``c580f83``, same layout as W5
     - +0.375
     - 0
     - +0.040
     - –
     - 0 (kit deck)
     - 434,066
     - Sign-off for release 1.0
   * - W8
     - release run, make signoff from a clean checkout of ``f828ca7``, same layout as W5
     - +0.375
     - 0
     - +0.040
     - –
     - 0 (kit deck)
     - 434,066
     - Sign-off for release 1.0
   * - D1
     - the kit's density check (``run_drc.py --density_only``) on the final GDS, no fill
     - –
     - –
     - –
     - –
     - fails AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c
     - 434,066
     - Integration notes, "Metal fill"
   * - E1
     - ECO stage of release 1.1 on release 1.0's final database, stopped at legalisation (locked fillers)
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.1
   * - E2
     - ECO stage, routed; new gate far from its flops, tree copied from another unit
     - −0.147 (flow)
     - –
     - +0.036 (flow)
     - 0
     - 0 (router)
     - –
     - ECO of release 1.1
   * - E3
     - ECO stage, gate among its flops on a leaf of the core tree, three rounds
     - +0.071 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - 0 (router)
     - –
     - ECO of release 1.1
   * - X1
     - whole sign-off of the ECO (E5): all checks but ``record``; the Liberty view and the repair checkpoint failed the project's checks
     - +0.265
     - 0
     - +0.037
     - –
     - 0 (kit deck)
     - 439,567
     - ECO of release 1.1
   * - X2
     - whole sign-off of the ECO (E6), unchanged nets timed on extraction in the first round
     - +0.284
     - 0
     - +0.054
     - –
     - 0 (kit deck)
     - 439,638
     - ECO of release 1.1
   * - X3
     - whole sign-off of the ECO (E8), patch routed before repair
     - +0.243
     - 0
     - +0.054
     - –
     - 0 (kit deck)
     - 439,749
     - ECO of release 1.1
   * - X4
     - whole sign-off of the ECO of ``dce02b5`` with ``--record``: SIGNOFF PASS
     - +0.238
     - 0
     - +0.054
     - –
     - 0 (kit deck)
     - 439,651
     - ECO of release 1.1
   * - W9
     - release run of the first release commit of release 1.1, make signoff from a clean checkout of ``6c2a163``: both layouts rebuilt as in W8 and X4, SIGNOFF PASS on both
     - +0.375 / +0.238
     - 0
     - +0.040 / +0.054
     - –
     - 0 (kit deck)
     - 434,066 / 439,651
     - Sign-off for release 1.1
   * - E10
     - ECO stage after release 1.1: checkpoint on the previous round's extraction and the placement estimate; 2 endpoints beyond 0.26 ns (+0.324)
     - +0.245 (timing only)
     - 0
     - +0.054
     - –
     - 0 (router)
     - –
     - ECO of release 1.1
   * - E11
     - ECO stage: nets of cells only resized keep their wires; +0.318, 3 endpoints
     - +0.255 (timing only)
     - 0
     - +0.054
     - –
     - 0 (router)
     - –
     - ECO of release 1.1
   * - E12
     - ECO stage: nets of moved cells on the placement estimate at the checkpoint; −0.305, 1 endpoint
     - +0.281 (timing only)
     - 0
     - +0.054
     - –
     - 0 (router)
     - –
     - ECO of release 1.1
   * - E13
     - ECO stage: checkpoint after the round's global route; −0.285, 1 endpoint
     - +0.254 (timing only)
     - 0
     - +0.054
     - –
     - 0 (router)
     - –
     - ECO of release 1.1
   * - E14
     - ECO stage: cells moved up to two rows keep their wires; three rounds, +0.443 at the third
     - +0.375 (timing only)
     - 0
     - +0.054
     - –
     - 0 (router)
     - –
     - ECO of release 1.1
   * - E15
     - ECO stage: new cells legalised with a site of room on each side; three rounds, every checkpoint within 0.26 ns
     - +0.247 (timing only)
     - 0
     - +0.054
     - –
     - 0 (router)
     - –
     - ECO of release 1.1
   * - X5
     - whole sign-off of the ECO of ``1a693ac`` (E15) with ``--record``: SIGNOFF PASS; every project check of the ECO but the clock tree passes
     - +0.247
     - 0
     - +0.054
     - –
     - 0 (kit deck)
     - 439,669
     - ECO of release 1.1
   * - W10
     - release run of release 1.1, make signoff from a clean checkout of ``076f2f7``: both layouts rebuilt as in W8 and X5, SIGNOFF PASS on both
     - +0.375 / +0.247
     - 0
     - +0.040 / +0.054
     - –
     - 0 (kit deck)
     - 434,066 / 439,669
     - Sign-off for release 1.1
   * - E16
     - ECO stage of release 1.2 on the first (12-bit) patch, cones by structure: 1,355 cells in, four rounds, the stage's own timing
     - −7.1 (stage)
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.2
   * - E17
     - ECO stage of release 1.2, cones by logic, repair of any net: three rounds, hold buffers on old paths
     - +0.087 (stage)
     - 0
     - –
     - –
     - 0 (router)
     - –
     - ECO of release 1.2
   * - E18
     - ECO stage of release 1.2, repair of the touched nets only: three rounds, checkpoints off by 1.301 and 0.336 ns
     - +0.220 (timing only)
     - 0
     - –
     - –
     - 0 (router)
     - –
     - ECO of release 1.2
   * - E19
     - ECO stage of release 1.2, setup repair again within a round: two rounds, checkpoint 0.298 ns optimistic at ``acked[52]``
     - +0.219 (timing only)
     - 0
     - +0.055
     - –
     - 0 (router)
     - –
     - ECO of release 1.2
   * - E20
     - ECO stage of release 1.2, unchanged nets on their extraction at the checkpoint: layout as E19, every checkpoint within 0.26 ns
     - +0.219 (timing only)
     - 0
     - +0.055
     - –
     - 0 (router)
     - –
     - ECO of release 1.2
   * - X6
     - whole sign-off of release 1.2's ECO of ``4718748`` (E20) with ``--record``: SIGNOFF PASS (30 checks, 20.5 min); every project check of the ECO but the clock tree passes
     - +0.219
     - 0
     - +0.055
     - –
     - 0 (kit deck)
     - 441,554
     - ECO of release 1.2
   * - C1
     - CI, ``bash .ci/run`` in a clean clone of ``317ec91`` with an empty HOME: function checks of 1.0, 1.1 and 1.2, flow through placement, equivalence, early check and the drain proof; 3.8 min on 8 threads, the last two minutes beside the release run's builds
     - –
     - –
     - –
     - –
     - –
     - –
     - Sign-off for release 1.2
   * - W11
     - release run of the first release commit ``ce6f552`` of release 1.2: make signoff from a clean checkout, all three layouts at their checksums, SIGNOFF PASS on each; superseded after two bench tests were added
     - +0.375 / +0.247 / +0.219
     - 0
     - +0.040 / +0.054 / +0.055
     - –
     - 0 (kit deck)
     - 434,066 / 439,669 / 441,554
     - Sign-off for release 1.2
   * - C2
     - CI, ``bash .ci/run`` in a clean clone of the release commit ``b850445`` with an empty HOME, with the three survivor proofs and the drain-slot simulation added; 4.1 min on 8 threads beside W12's builds
     - –
     - –
     - –
     - –
     - –
     - –
     - Sign-off for release 1.2
   * - W12
     - release run of release 1.2, make signoff from a clean checkout of ``b850445``: all three layouts at their checksums, SIGNOFF PASS on each with the record unchanged; only the clock tree fails among the project's scripts
     - +0.375 / +0.247 / +0.219
     - 0
     - +0.040 / +0.054 / +0.055
     - –
     - 0 (kit deck)
     - 434,066 / 439,669 / 441,554
     - Sign-off for release 1.2
   * - F1
     - fill stage on release 1.2's layout (``make -j2 fill-1.2``), the stand-in for release 1.3, and the kit's density deck on its GDS
     - –
     - –
     - –
     - –
     - density deck: 19 markers, AFil.g, M1.j to M5.j, M1Fil.h, M2Fil.h, M3Fil.h, M5Fil.h (3 windows each), TM2.c
     - 441,554
     - Metal fill of release 1.2's layout
   * - F2
     - fill stage on release 1.3's layout (``make -j2 fill-1.3``) and the kit's density deck on its GDS
     - –
     - –
     - –
     - –
     - density deck: the same 19 markers as F1
     - –
     - Metal fill of release 1.2's layout
   * - F3
     - fill stage on release 1.3's layout with the top-metal step in five shifted passes (``make -j3 fill-1.3``, 4.2 min)
     - –
     - –
     - –
     - –
     - TopMetal2 26.0%, TopMetal1 30.7%; the other minima as F1 (Activ 33.0%, Metal1 to Metal5 27.2 to 31.3%, four windows under 25%)
     - –
     - ECO of release 1.3
   * - X7
     - whole sign-off of release 1.3's ECO and fill, build of ``5698611``, with ``--record``: SIGNOFF OPEN, 29 checks passed, ``drc`` open on the density rules alone; frozen 0 moved, 385 added, 377 rerouted; 20.3 min on 8 threads
     - +0.215
     - 0
     - +0.055
     - –
     - 0 but density (AFil.g, M1.j to M5.j, M1Fil.h, M2Fil.h, M3Fil.h, M5Fil.h)
     - 446,584
     - ECO of release 1.3
   * - FC1
     - timing with fill of X7's build (``make eco-fill-checks-1.3``): func, shift and capture at slow and fast, unfilled equal to sign-off; fill +2.33% of wire capacitance; ``make eco-checks-1.3`` passes but the clock tree
     - +0.120 with fill
     - 0
     - +0.062 with fill
     - –
     - –
     - –
     - ECO of release 1.3
   * - C3
     - CI, ``bash .ci/run`` in a clean clone of ``a7cf215`` with an empty HOME, now with release 1.3's function checks and its early check with the capture mode; 4.7 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - W13
     - release run of release 1.3, make signoff from a clean checkout of ``7694cb1``: all four layouts at their checksums, SIGNOFF PASS on 1.0 to 1.2 with the record unchanged, SIGNOFF OPEN on 1.3 (30 passed, ``drc`` open on density); timing with fill met; only the clock tree fails among the project's scripts; 91.0 min on 8 threads
     - +0.375 / +0.247 / +0.219 / +0.215
     - 0
     - +0.040 / +0.054 / +0.055 / +0.055
     - –
     - 0 (kit deck) on 1.0 to 1.2; 1.3 density only
     - 434,066 / 439,669 / 441,554 / 446,584
     - Sign-off for release 1.3
   * - C4
     - CI, ``bash .ci/run`` in a clean clone of ``647726c`` (release 1.3's records on top of its release commit) with an empty HOME; 4.9 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - FT1
     - trial by hand with the fill stage's scripts on F3's input: the kit's Metal step at the dialog distance of 0.42 um, timed with ``make check-fill-timing`` on that list
     - −0.028 with fill
     - –
     - –
     - –
     - Metal2 to Metal5 40.3 to 51.0%, Metal1 34.4%
     - –
     - ECO of release 1.3
   * - FT2
     - as FT1, with fill kept 1.0 um from the wires of the 506 nets of the setup paths under 0.6 ns
     - +0.112 with fill
     - –
     - –
     - –
     - density at most 0.3 point below FT1
     - –
     - ECO of release 1.3
   * - F4
     - ECO with decaps (136,188) and ``make -j3 fill-1.3`` at 0.45 um; the keep-out from near-critical nets not applied by a fault of the recipe; its timing with fill is FT3
     - +0.033 with fill
     - 0
     - –
     - –
     - every density rule met
     - 446,584
     - ECO of release 1.3
   * - X8
     - whole sign-off of F4's GDS with ``--record``: SIGNOFF FAIL on ``drc`` alone, whose density rules now passed while ``signoff/pending`` still listed them; 23.3 min on 8 threads
     - +0.215
     - 0
     - +0.055
     - –
     - 0
     - 446,584
     - ECO of release 1.3
   * - FP2
     - the ``tool:`` row tried again: ``--only parasitics`` on a DEF with 20,000 fill squares; SPEFs equal to X8's but for the date
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.3
   * - F5
     - fill stage with the keep-out from paths under 0.6 ns; timing with fill FC2 and ``make eco-checks-1.3``: checkpoint gap +0.262 ns at ``u_regs.axi_rdata[3]``
     - +0.175 with fill
     - 0
     - +0.066 with fill
     - –
     - every density rule met
     - –
     - ECO of release 1.3
   * - F6
     - fill stage with the keep-out from paths under 2.0 ns (4,116 nets), 5.6 min; timing with fill FC3 (fill +5.21% of wire capacitance) and ``make eco-checks-1.3`` pass but the clock tree
     - +0.208 with fill
     - 0
     - +0.067 with fill
     - –
     - every density rule met (lowest window: Metal4 33.5%)
     - –
     - ECO of release 1.3
   * - X9
     - whole sign-off of F6's GDS and the ECO with decaps, build of ``148dde6``, with ``--record``: SIGNOFF PASS, 30 checks, the kit's density rules included; frozen 0 moved, 385 added, 377 rerouted; 23.0 min on 8 threads
     - +0.215; +0.208 with fill
     - 0
     - +0.055; +0.067 with fill
     - –
     - 0, density included
     - 446,584
     - ECO of release 1.3
   * - W14
     - release run of release 1.3, make signoff from a clean checkout of ``072dd39``: all four layouts at their checksums, SIGNOFF PASS on all four with the records unchanged, the kit's density rules included on 1.3; timing with fill met; only the clock tree fails among the project's scripts; 99.5 min on 8 threads
     - +0.375 / +0.247 / +0.219 / +0.215 (+0.208 with fill)
     - 0
     - +0.040 / +0.054 / +0.055 / +0.055
     - –
     - 0 (kit deck, density on 1.3)
     - 434,066 / 439,669 / 441,554 / 446,584
     - Sign-off for release 1.3
   * - C5
     - CI, ``bash .ci/run`` in a clean clone of ``e9ef7df`` (release 1.3's record of W14 on top of its release commit) with an empty HOME; 4.7 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - M1
     - release 1.4's first plan (9 spares, drop on the apply edge) in the ECO stage's new metal-only mode on 1.3's database, trial at 3 threads; 22 nets rerouted by plan, 0 router and antenna violations; the project's equivalence tool proves its netlist equal to the patched RTL
     - +0.084 (the stage's timing)
     - 0
     - +0.040
     - –
     - 0
     - 446,584
     - ECO of release 1.4
   * - F7
     - fill of M1 with every generator step: 83 TopMetal1 fill shapes change through the keep-out of new critical Metal5 nets, so a metal-only release keeps the device and top-metal fill of the release before
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - M2
     - M1's plan at 8 threads
     - +0.084 (the stage's timing)
     - 0
     - +0.040
     - –
     - 0
     - 446,584
     - ECO of release 1.4
   * - X10
     - whole sign-off of M2 and its fill, stopped in DRC once its failures were known: bench, gate simulation and mutants fail on ``ack_in_open_frame`` (a retransmission's last beat lost to the abort of the next one), frozen fails on every wire (``layers`` lists the layers to hold); its slack check passed, figures not kept
     - –
     - –
     - –
     - –
     - not run
     - 446,584
     - ECO of release 1.4
   * - M3
     - release 1.4's plan with the owed drop, 14 spares (one a scan flop on chain 1), at 8 threads; 35 nets with changed pins, 0 router and antenna violations; sign-off's equivalence first finds ``retx_loaded`` and ``reading`` different (start before abort in 1.3's gates), and passes once the RTL lists the start first
     - +0.081 (the stage's timing)
     - 0
     - +0.040
     - –
     - 0
     - 446,584
     - ECO of release 1.4
   * - F9
     - fill of M3, keep-outs of 1.3 and all of 1.4's critical nets: masks pass, but 5,517 Metal4 fill shapes change, many far from the patch
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - F10
     - fill of M3, keep-outs of 1.3 and the 6 of 1.4's whose wires changed: only Metal1 to Metal5 and Via1 to Via4 change, every changed fill shape within 5 um of a changed wire; densities as 1.3's
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - X12
     - whole sign-off of M3 and F10, build of ``6327672``, with ``--record``: SIGNOFF PASS, 30 checks; frozen with ``base_layers`` and the top metals held, 0 cells added, removed, resized or moved, 39 nets rerouted; 30.3 min on 8 threads beside other runs
     - +0.211; +0.205 with fill
     - 0
     - +0.055; +0.067 with fill
     - –
     - 0, density included
     - 446,584
     - ECO of release 1.4
   * - E16
     - trial of a base-layer ECO on 1.3's database (a second spare set, no decap setting), to show that the stage keeps 1.3's decaps: 135,750 of 136,188 come back, the rest under new cells
     - +0.083 (the stage's timing)
     - 0
     - +0.040
     - –
     - 0
     - –
     - ECO of release 1.4
   * - FC4
     - ``make eco-fill-checks-1.4`` on X12's build: timing with fill met in func, shift and capture at both corners, unfilled equal to sign-off to the picosecond; fill adds 5.18% of wire capacitance; layer RC with fill and the table's fill part passes, fill part measured within 0.3 points of the table's
     - +0.211 / +0.205 with fill
     - 0
     - +0.055 / +0.067 with fill
     - –
     - –
     - –
     - ECO of release 1.4
   * - FP3
     - the ``tool:`` row tried again in this release: FP2's ``--only parasitics`` run on the DEF with 20,000 fill squares, repeated on signoff 1.6d; SPEFs equal to FP2's but for the date, so sign-off still times without fill
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - C6
     - CI, ``bash .ci/run`` in a clean clone of ``c4e9374`` (release 1.4's documents, before its release commit) with an empty HOME, now with release 1.4's function checks; 6.4 min on 8 threads beside other runs
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - W15
     - release run of release 1.4, make signoff from a clean checkout of ``c864212``: all five layouts at their checksums, SIGNOFF PASS on 1.0 to 1.3 with the records unchanged; on 1.4 size, equiv, gate simulation and record fail on the missing synthesized netlist (no make rule asked for it), 27 checks pass; the project's scripts pass on all five but the clock tree; 148.7 min on 8 threads
     - +0.375 / +0.247 / +0.219 / +0.215 / +0.211
     - 0
     - +0.040 / +0.054 / +0.055 / +0.055 / +0.055
     - –
     - 0 (kit deck, density on 1.3 and 1.4)
     - 434,066 / 439,669 / 441,554 / 446,584 / 446,584
     - Sign-off for release 1.4
   * - W15b
     - W15's build of release 1.4 after the make fix ``2da7b84``: its synthesized netlist built and its sign-off run again: SIGNOFF PASS, 31 checks, record unchanged from X12's
     - +0.211
     - 0
     - +0.055
     - –
     - 0, density included
     - 446,584
     - Sign-off for release 1.4
   * - C7
     - CI, ``bash .ci/run`` in a clean clone of ``1f7495a`` (release 1.4's records after W15b) with an empty HOME; passes in 6.3 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - M4
     - release 1.4's stage with the frame's own end (design review I7), 25 spares, 59 nets with changed pins; sign-off ``--only`` without the bench: ``electrical`` fails, the core reset ``net3304`` with nine loads (``closing_next`` on both B pins)
     - +0.080 (the stage's timing)
     - 0
     - +0.040
     - –
     - 0
     - 446,584
     - ECO of release 1.4
   * - M5
     - as M4 with ``closing_next``'s reset on C1 from ``net4383``; 29 router violations in the first pass, 0 after the second, 0 antenna violations
     - +0.080 (the stage's timing)
     - 0
     - +0.040
     - –
     - 0
     - 446,584
     - ECO of release 1.4
   * - F11
     - fill of M5 with F10's settings: masks pass, Metal1 to Metal5 and Via1 to Via4 only, every changed fill shape within 5 um of a changed wire
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - S15
     - sign-off of M5 and F11 with every check but the bench's (``--only``): 23 pass, goals fail only on the bench's figures
     - +0.210
     - 0
     - +0.055
     - –
     - 0, density included
     - 446,584
     - ECO of release 1.4
   * - B15
     - the bench for I7: close beat only after a PHY fault and a CRC beat, the frame's end within 16 cycles, rule 7 after it; ``make check-eco-open-frame-ends`` fails on the first form and passes on 1.4; coverage 784/786 lines, 366/372 branches; mutants all caught
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - X13
     - whole sign-off of M5 and F11, build of ``d4120a1``, with ``--record``: SIGNOFF PASS, 30 checks; 0 cells added, removed, resized or moved, 72 nets rerouted (bound 236); 32.4 min on 8 threads
     - +0.210; +0.204 with fill
     - 0
     - +0.055; +0.067 with fill
     - –
     - 0, density included
     - 446,584
     - ECO of release 1.4
   * - FC5
     - ``make eco-fill-checks-1.4`` on X13's build: timing with fill met in func, shift and capture at both corners, unfilled equal to sign-off to the picosecond; fill adds 5.16% of wire capacitance and costs the 500 worst endpoints at most 0.133 ns; ``make eco-checks-1.4`` passes but the clock tree (3,518 scan flops, chain 1 at 482, correlation 0.176 ns at both checkpoints)
     - +0.210 / +0.204 with fill
     - 0
     - +0.055 / +0.067 with fill
     - –
     - –
     - –
     - ECO of release 1.4
   * - FP4
     - the ``tool:`` row tried again: FP2's ``--only parasitics`` run on the DEF with 20,000 fill squares, signoff 1.6d; SPEFs equal to FP3's but for the date
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - C8
     - CI, ``bash .ci/run`` in a clean clone of ``bd5230d`` with an empty HOME: passes in 11.7 min on 8 threads; the 1.4 bench's build (a 39.5 MB generated file) takes 218 s of it, mutants 410 s
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - B16
     - the 1.4 bench's cases run from one queue through one call of ``open_frame_case``: the largest generated file 39.2 to 6.56 MB, sign-off's bench check 197 to 23 s (1.3: 18 s), mutants 54 s; every run's log the same but for its statistics, both make targets as before
     - –
     - –
     - –
     - –
     - –
     - –
     - ECO of release 1.4
   * - C9
     - CI, ``bash .ci/run`` in a clean clone of ``d701ead`` (the release commit of release 1.4) with an empty HOME: passes in 6.1 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - W16
     - release run of release 1.4 after the fix of I7, make signoff from a clean checkout of ``d701ead``: all five layouts at their checksums, SIGNOFF PASS on 1.0 to 1.4 with the records unchanged; the project's scripts pass on all five but the clock tree; ``check-eco-ack-in-open-frame``, ``check-eco-open-frame-ends``, the masks and the chip fill pass; 148.3 min on 8 threads
     - +0.375 / +0.247 / +0.219 / +0.215 / +0.210
     - 0
     - +0.040 / +0.054 / +0.055 / +0.055 / +0.055
     - –
     - 0 (kit deck, density on 1.3 and 1.4)
     - 434,066 / 439,669 / 441,554 / 446,584 / 446,584
     - Sign-off for release 1.4
   * - T1
     - release 2.0's trial: release 1.4's RTL through the whole flow at 8.00 ns with placement repairing to its margin and the clock gates clocked early, no spares or decaps yet (``b451196``); sign-off timing only
     - +0.285 (flow), +0.362 (sign-off)
     - 0
     - −0.042 (flow), +0.004 (sign-off)
     - 0
     - 0 (router)
     - –
     - Release 2.0
   * - L1
     - release 2.0 in one pass: spares with their flops on the chains, decaps ahead of routing, capture in repair, routed repair; placement margin 0.40 ns; sign-off of most checks (power 34.67 mW, IR 0.046%); placement checkpoint 0.442 ns optimistic
     - +0.216 (flow), +0.337 (sign-off)
     - 0
     - +0.019 (flow), +0.030 (sign-off)
     - 0
     - 0 (router)
     - –
     - Release 2.0
   * - L2
     - as L1 with the placement margin at 0.45 ns; the clock tree's checkpoint 0.320 ns optimistic after global route resized 3,177 cells
     - +0.254 (flow), +0.357 (sign-off)
     - 0
     - +0.010 (flow), +0.025 (sign-off)
     - 0
     - 0 (router)
     - –
     - Release 2.0
   * - R1
     - as L2 with global route repairing only when short of its margin (``0c9f268``); largest gap from the tree on 0.104 ns
     - +0.317 (flow), +0.404 (sign-off)
     - 0
     - +0.050 (flow), +0.064 (sign-off)
     - 0
     - 0 (router)
     - –
     - Release 2.0
   * - R2
     - as R1 with the crossings carrying 0.18 ns of skew and the routed repair's fixes (``5cdf4cb``)
     - +0.224 (flow), +0.331 (sign-off)
     - 0
     - +0.033 (flow), +0.054 (sign-off)
     - 0
     - 0 (router)
     - –
     - Release 2.0
   * - FP5
     - the ``tool:`` row tried again in release 2.0's work: FP2's ``--only parasitics`` run on the DEF with 20,000 fill squares, signoff 1.6d; the three SPEFs equal to FP4's but for the date, so sign-off still times without fill
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.0
   * - X14
     - whole sign-off of release 2.0 on R2: every check passes but ``record``, which a configuration's first run cannot pass; 29.4 min on 8 threads
     - +0.331
     - 0
     - +0.054
     - 0
     - 0 (kit deck, density)
     - 447,400
     - Release 2.0
   * - X15
     - X14 again with ``--record``: SIGNOFF PASS, 30 checks; then the layer RC check failed on Metal3 (C −10.3%) and release 1.3's fill part on Metal3 (FC6)
     - +0.331
     - 0
     - +0.054
     - 0
     - 0 (kit deck, density)
     - 447,400
     - Release 2.0
   * - R3
     - release 2.0 with its own technology set-up (Metal3 an eighth of the way to the full bundle), build of ``70d76d6``; every layer within 6.1%, every checkpoint within 0.26 ns
     - +0.395 (flow), +0.478 (sign-off)
     - 0
     - +0.005 (flow), +0.012 (sign-off)
     - 0
     - 0 (router)
     - 448,282
     - Release 2.0
   * - X16
     - whole sign-off of R3 with ``--record``: SIGNOFF PASS, 30 checks; 34.89 mW, IR 0.030%; then FC7 (timing with fill met in every mode at both corners, +0.461 / +0.014 ns) and ``make checks-2.0``, passing but the clock tree (core_clk 2.081 ns); 29.0 min on 8 threads
     - +0.478
     - 0
     - +0.012
     - 0
     - 0 (kit deck, density)
     - 448,282
     - Release 2.0
   * - C10
     - CI, ``bash .ci/run`` in a clean clone of ``78ccc4c`` with an empty HOME, now with release 2.0's bench at 125 MHz and its early check on the one-pass placement: passes in 6.8 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - B17
     - clean-checkout build of ``cc937a2`` with an empty HOME (``make final eco eco-1.2 eco-1.3 eco-1.4 release-2.0``, no sign-off): releases 1.0 to 1.4 at their checksums (``6ea2e2db``, ``75cb8281``, ``e0f7f581``, filled ``227e05ea`` and ``8538a892``, netlist ``b3b0876b``), and release 2.0 equal to X16's build (DEF ``902646ac``, filled GDS ``00da7425``, netlist ``8373c6d9``); 24.8 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.0
   * - FP6
     - the ``tool:`` row tried again at the start of release 2.0's release run: FP2's ``--only parasitics`` run on the DEF with 20,000 fill squares, signoff 1.6d, 4 threads; the three SPEFs equal to FP5's but for the date, so sign-off still times without fill
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.0
   * - W17
     - release run of release 2.0, make signoff from a clean checkout of ``573ac96`` with an empty HOME: all six layouts at their checksums (2.0 as X16 signed it), SIGNOFF PASS on 1.0 to 1.4 and 2.0 with the records unchanged; timing with fill met on 1.3, 1.4 and 2.0; the project's scripts pass on all six but the clock tree; the placement correlation of 2.0 read 0.159 ns but could not write its log and ignored errors; 192.3 min on 8 threads
     - +0.375 / +0.247 / +0.219 / +0.215 / +0.210 / +0.478
     - 0
     - +0.040 / +0.054 / +0.055 / +0.055 / +0.055 / +0.012
     - –
     - 0 (kit deck, density on 1.3, 1.4 and 2.0)
     - 434,066 / 439,669 / 441,554 / 446,584 / 446,584 / 448,282
     - Sign-off for release 2.0
   * - W17b
     - W17's clone after ``6b39e08``: ``make place-correlation-2.0`` held to the 0.45 ns placement margin passes (0.159 ns); with a limit of 0.10 ns the check fails on 241 endpoints, as it must
     - –
     - –
     - –
     - –
     - –
     - –
     - Sign-off for release 2.0
   * - C11
     - CI, ``bash .ci/run`` in a clean clone of ``071a60c`` (release 2.0's release run recorded) with an empty HOME: passes in 6.5 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - B18
     - clean build of release 2.0 on a new machine (``make release-2.0``): DEF, filled GDS, netlist and every view at release 2.0's checksums
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - FP7
     - the ``tool:`` row tried again on release 2.0's layout: its DEF with 20,000 of its own Metal3 and Metal4 fill squares, ``--only parasitics`` against the DEF without them, signoff 1.6d, 4 threads; sign-off's exported database kept the fills, and the three SPEFs are equal but for the date
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.1
   * - R4
     - release 2.1, stopped: synthesized from an RTL patch that changed during the run
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.1
   * - R5
     - release 2.1, the first whole patch, routed and filled; sign-off ``--only slack,parasitics``
     - +0.424
     - 0
     - +0.018
     - –
     - –
     - –
     - Release 2.1
   * - R6
     - release 2.1 with review findings N5 and N6 mended; whole sign-off X17 SIGNOFF PASS, 30 checks; timing with fill FC8 met, layer RC with fill failed on Metal4 (+10.0%)
     - +0.413
     - 0
     - +0.035
     - –
     - 0 (kit deck, density)
     - 449,068
     - Release 2.1
   * - R7
     - release 2.1 with its own technology set-up (Metal4 0.1237 fF/um); whole sign-off X18 SIGNOFF PASS, 30 checks, record written; timing with fill FC9 +0.411 / +0.010 ns; ``make checks-2.1`` passes but the clock tree
     - +0.400
     - 0
     - +0.016
     - 0
     - 0 (kit deck, density)
     - 449,079
     - Release 2.1
   * - C12
     - CI, ``bash .ci/run`` in a clean clone of ``b022043`` (release 2.1 signed off) with an empty HOME, beside the release run W18: passes in 15.2 min on 8 threads, with release 2.1's bench, coverage and mutants, its flow through placement and early check, its proof and ``check-2.1-repairs``
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - W18
     - release run of release 2.1, ``make signoff-2.1`` from a clean checkout of ``b022043`` with an empty HOME: release 1.4's database and release 2.1 built, 2.1 byte for byte as X18 signed it; SIGNOFF PASS, 31 checks, record unchanged; timing with fill met; the project's scripts pass but the clock tree, ``check-2.1-repairs`` among them; 71.9 min on 8 threads
     - +0.400
     - 0
     - +0.016
     - 0
     - 0 (kit deck, density)
     - 449,079
     - Release 2.1
   * - B19
     - releases 1.4 (filled GDS ``8538a892…``, netlist ``b3b0876b…``) and 2.1 (DEF ``6c07bca5…``, filled GDS ``2232579c…``) rebuilt on this machine at their checksums
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - R8
     - release 2.2, the first form of the rule (a skip for any base up to 2,047 ahead of head); whole sign-off X19: every layout check passes, the bench fails three runs with release 2.1's predictor
     - +0.378
     - 0
     - +0.019
     - –
     - 0 (kit deck, density)
     - 458,680
     - Release 2.2
   * - R9
     - release 2.2 with review finding N7 mended (a skip only up to WINDOW past the effective head); whole sign-off X20 stopped before DRC
     - +0.458
     - 0
     - +0.060
     - –
     - –
     - –
     - Release 2.2
   * - R10
     - release 2.2, the skip stopped at a reached pending base; built, not signed
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.2
   * - FP8
     - the ``tool:`` row tried again as FP7 (release 2.0's layout with 20,000 of its own Metal3 and Metal4 fill squares, ``--only parasitics`` against the DEF without them), signoff 1.6d, 4 threads; the exported database kept the fills, and the three SPEFs are equal but for the date
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.2
   * - R11
     - release 2.2, R10's RTL in a new patched copy, byte for byte R10; whole sign-off X21 SIGNOFF PASS, 30 checks, record written
     - +0.298
     - 0
     - +0.047
     - 0
     - 0 (kit deck, density)
     - 459,402
     - Release 2.2
   * - C13
     - CI in a clean clone of ``f266058`` with an empty HOME: failed in ``show-scoreboard-pending-2.2``, whose block bench read the patched copy's file list before make had written the copy (fixed in ``1382c56``)
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.2
   * - C14
     - CI, ``bash .ci/run`` in a clean clone of ``1382c56`` (release 2.2 signed off) with an empty HOME, beside the release run W19: passes in 20.1 min on 8 threads, with release 2.2's bench, coverage and mutants (one survivor, mutant 94, proved equal), its flow through placement and early check, the survivors' proofs and ``check-2.2-repairs``
     - –
     - –
     - –
     - –
     - –
     - –
     - Release 2.2
   * - R12
     - release 2.2 rebuilt from ``1382c56`` on this machine, byte for byte R11 but for the SPEFs' dates; timing with fill FC10 +0.313 / +0.038 ns, every mode met; ``make checks-2.2`` passes but the clock tree; placement checkpoint 0.375 ns against its 0.45 ns margin
     - +0.298
     - 0
     - +0.047
     - 0
     - 0 (kit deck, density)
     - 459,402
     - Release 2.2
   * - W19
     - release run of release 2.2, ``make signoff-2.2`` from a clean checkout of ``1382c56`` with an empty HOME: release 1.4's database and release 2.2 built, 2.2 byte for byte as X21 signed it; SIGNOFF PASS, 31 checks, record unchanged; mutants 30 of 30 and 19 of 20 (the 20th proved equal); timing with fill met; the project's scripts pass but the clock tree, ``check-2.2-repairs`` among them; 78 min on 8 threads
     - +0.298
     - 0
     - +0.047
     - 0
     - 0 (kit deck, density)
     - 459,402
     - Release 2.2
   * - FP9
     - the ``tool:`` row tried again as FP8 (release 2.0's layout with 20,000 of its own Metal3 and Metal4 fill squares, ``--only parasitics`` against the DEF without them), signoff 1.6d, 4 threads; the exported database kept the fills, and the three SPEFs are equal but for the date, and equal to FP8's
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - C15
     - CI, ``bash .ci/run`` in a clean clone of ``cae3bf0`` (issue 41, documents only) with an empty HOME: passes in 17 min on 8 threads
     - –
     - –
     - –
     - –
     - –
     - –
     - –
