Wire table and slack correlation
================================

The layer check on the first routed run found the technology set-up's wire
capacitance 38 to 54% above OpenRCX on Metal2 to Metal5 (Metal1 +8.5%), with
resistance within 1%. The slack check found the clock-tree checkpoint up to
0.709 ns and the global-route checkpoint up to 1.096 ns off sign-off on its
500 worst endpoints, and many of those endpoints missing from the
checkpoints' lists of 500.

Cause
-----

The table took the mean of the test bundle on every track and the one on
every second track. Routed wires on this block mostly have free neighbouring
tracks, and the layers fill only 4 to 11% of the core's track length, so the
routed fit lies near the sparse bundle and a little under it on Metal4.
Every estimate was pessimistic by as much, and repair at global route
worked against it (702 buffers, 1,741 resized cells).

On top of the table, global routes are longer than detailed routes. After the
table was fixed, the global-route estimate still read 0.45 ns worse than
extraction on a path of 27 cells, because its wires were 15 to 30% longer,
and 27% in total::

    GRT-0018 Total wirelength: 2379234 um      (global route)
    wire_length_um=1.8703e+06                 (sign-off, detailed route)

Fix
---

The bundles are now crossed by the layers below and above on every fourth
track of their own, and by Metal1 on every track. The table takes the sparse
bundle on Metal2 and above and the mean on Metal1. Timing on global routes
takes every layer's R and C times 0.79. The endpoint lists now hold every
timed endpoint (7,785 with ``scan_en`` held at 0).

.. list-table:: Layer check, table against the OpenRCX fit on the routed nets
   :header-rows: 1

   * - Layer
     - Share of wire
     - C before
     - C after
     - R after
   * - Metal1
     - 4.1%
     - +8.5%
     - −3.9%
     - +0.1%
   * - Metal2
     - 22.1%
     - +38.0%
     - −0.8%
     - +0.4%
   * - Metal3
     - 41.3%
     - +43.4%
     - −5.7%
     - −0.3%
   * - Metal4
     - 12.4%
     - +54.0%
     - +6.6%
     - +0.7%
   * - Metal5
     - 20.0%
     - +46.4%
     - −3.2%
     - +0.2%

Four runs led there, each through ``make final``, sign-off's layout and
timing groups and ``make -k checks``. Columns are endpoints beyond 0.26 ns
and the largest gap, at the clock tree and at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Layer check
     - ``4_cts``
     - ``5_grt``
   * - Before
     - mean of the two bundles
     - fails, +38 to +54%
     - 19, −0.709
     - 21, −1.096
   * - 1
     - sparse bundle, crossings every fourth track, new clock trunk
     - passes, −8.7 to +3.5%
     - 5, −0.406
     - 64, −0.565
   * - 2
     - global-route wire times 0.79
     - fails, Metal2 −11.2%
     - 34, +0.821
     - 3, +0.417
   * - 3
     - Metal1 crossing every track, clock-tree repair on a trial global route
     - passes, −5.6 to +6.0%
     - 46, +0.967
     - 9, +0.726
   * - 4
     - repair at the clock tree on placement wires again
     - passes, −5.7 to +6.6%
     - 21, +0.448
     - 8, −0.462

In run 2, repair at global route no longer over-worked, and the clock-tree
checkpoint turned optimistic on the transmit mux's SRAM read data. Repairing
at the clock tree on a trial global route (run 3) did not help and was taken
out again. Routing and netlists differ from run to run, so the Metal2 fit
moved by 2.5 points between runs 1 and 2.

Results
-------

.. list-table:: Gap to sign-off on its 500 worst setup endpoints
   :header-rows: 1

   * - Checkpoint
     - Before: listed, beyond 0.26 ns, largest
     - After: listed, beyond 0.26 ns, largest
   * - ``4_cts``
     - 357, 19, −0.709 ns
     - 500, 21, +0.448 ns
   * - ``5_grt``
     - 208, 21, −1.096 ns
     - 500, 8, −0.462 ns
   * - ``6_drt``, ``7_final``
     - 488, 0, −0.074 ns
     - 500, 0, −0.210 ns

The mean gap is now +0.018, −0.001 and −0.019 ns at the three checkpoints.
With less repair at global route, sign-off's setup slack went from 0.981 to
0.581 ns and the cell area from 444,290 to 436,480 um². Sign-off's layout and
timing groups pass.

Still open
----------

The slack check still fails at the clock tree (21 endpoints) and at global
route (8). The endpoints are mostly the release logic beside the north SRAM
band, the receive head and the scoreboard's header check, whose wires
change most between stages. The stage margins were left as they are,
because single endpoints are still off by more than any margin. The 0.79 on
global-route wire comes from this block and should be measured again after
a large change of netlist or floorplan. DRC, LVS and power were not run on
this layout.
