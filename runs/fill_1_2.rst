Metal fill of release 1.2's layout
==================================

Release 1.3 is to carry metal fill in its GDS. Its layout will differ from
release 1.2's by a few hundred cells, so run F1 tried the fill stage
(*Cheddar-MAC flow*, section "Metal fill stage") on release 1.2's routed
``8_eco.def`` and ``final.gds`` with the default settings: 2.0 um around
clock wires, the SRAMs kept clear on Metal1 to Metal4 with a 10 um band
along their pin edge, and 3.05 um at the die edge. ``make -j2 fill-1.2``
took 2.6 minutes on two threads, then 1.5 minutes for the densities on four:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Memory
   * - Inputs of the generator
     - 9.7 s
     - 0.3 GB
   * - The generator's Activ and GatPoly step, on the reduced input
     - 2.2 s
     - 0.4 GB
   * - The generator's Metal and TopMetal steps, on the whole block
     - 138.7 s
     - 3.0 GB
   * - Fill into the copy of the GDS, and ``fill_metal.txt``
     - 6.5 s
     - 0.3 GB

A second run wrote the same ``fill_metal.txt`` byte for byte. The fill, in
rectangles:

.. list-table::
   :header-rows: 1

   * - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - 6,076
     - 6,076
     - 9,790
     - 60,413
     - 37,716
     - 58,966
     - 83,535
     - 8,581
     - 525

Densities
---------

From ``density.txt``, in percent. The kit's density deck gives the same
whole-die figures to 0.01 point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole, before
     - Whole, after
     - Lowest window, before
     - Lowest window, after
     - Highest window, after
   * - Activ
     - 30.7
     - 32.9
     - 30.2
     - 32.2
     - 34.8
   * - GatPoly
     - 23.8
     - 25.1
     - 21.0
     - 22.2
     - 27.2
   * - Metal1
     - 25.7
     - 28.1
     - 22.7
     - 24.5
     - 32.8
   * - Metal2
     - 17.9
     - 29.5
     - 12.5
     - 23.0
     - 30.2
   * - Metal3
     - 21.3
     - 29.0
     - 15.9
     - 23.6
     - 29.0
   * - Metal4
     - 20.5
     - 31.3
     - 12.8
     - 25.8
     - 30.8
   * - Metal5
     - 14.7
     - 27.2
     - 12.8
     - 24.0
     - 26.6
   * - TopMetal1
     - 14.9
     - 28.6
     - 14.5
     - 27.7
     - 29.5
   * - TopMetal2
     - 22.6
     - 23.4
     - 22.3
     - 23.2
     - 24.5

The density deck
----------------

The stage's own run of the kit's density deck (a target since removed, as
sign-off's DRC runs that deck with ``[decks] density``) failed with 19
markers, against 69 on the unfilled GDS of the same layout. TM1.c and M4Fil.h now pass, and the failing
windows on Metal1, Metal2, Metal3 and Metal5 fell from 6, 15, 10 and 15 to 3
each, all in the middle row of windows (y from 400 to 1,200 um), where the
logic lies between the two SRAM bands. Each deck run took about 4 minutes on
four threads::

    AFil.g       1 markers
    M1.j         1 markers
    M1Fil.h      3 markers
    M2.j         1 markers
    M2Fil.h      3 markers
    M3.j         1 markers
    M3Fil.h      3 markers
    M4.j         1 markers
    M5.j         1 markers
    M5Fil.h      3 markers
    TM2.c        1 markers
    DENSITY FAIL: 19 markers of 11 rules in build/fill_1_2/density.lyrdb

The worst window is on Metal2 at 23.0% (400 to 1,200 um in x), 2 points
short of 25%. Over the die the metal layers reach 27 to 31% against 35%,
Activ 32.9% against 35% and TopMetal2 23.4% against 25%.

Our keep-outs are not the cause. A run with none of them and 0.5 um at the
die edge gave at most 1 point more over the die (Metal4 32.3%) and 0.7 point
more in the lowest window (Metal4 26.5%), and every other failing window
stayed below 25%. The generator's batch pattern covers at most 49% of open
area on Metal1 and Metal2 and 44% on Metal3 to Metal5, and keeps 0.42 um from
every wire, so over this block's sparse wiring it cannot reach the limits.
Its Activ fill can only go outside the rows, in the 6% of the die between the
core and the die edge. TopMetal2 is mostly supply straps, and a 5 x 10 um
square with 3 um on every side fits between few of them.

The TopMetal2 check and the chip's fill
---------------------------------------

``make check-fill-topmetal2-1.2`` passes. It reads drawn TopMetal2 only,
which the fill leaves as it was. A TopMetal2 fill square is 10 um long, so it
cannot run beside a wide line for 50 um.

``make check-fill-chip-1.2`` places the filled block off the generator's
grid in a small chip with a seal ring 60 um outside it, and runs the
generator's metal steps over the chip (about 2.5 minutes). With the nofill
markers of the integration notes over the block, the chip's fill stays off
it. Without them (``make check-fill-chip-broken-1.2``) it lands between
ours on every metal layer::

    FILL CHIP PASS: 86818 chip fill shapes around the block, none over it

    8/22: 3428 chip fill shapes over the block, 19073 around it
    67/22: 18006 chip fill shapes over the block, 11502 around it
    134/22: 1310 chip fill shapes over the block, 3333 around it
    FILL CHIP FAIL: the chip's fill put 53139 shapes over the block

The Activ and GatPoly step was not run on the chip, because it does not end
on the whole block. That it leaves the block alone under the Activ marker is
read from the step's code, which cuts the marker from the area of both
fills.

Release 1.3's layout
--------------------

Run F2 took the same stage to release 1.3's own layout, ``build/eco_1_3``
from its ECO (``make -j2 fill-1.3``), in the same time. Its fill differs
from F1's by under 0.2% of the rectangles on every layer (Metal2 60,348,
Metal4 58,888), its densities by at most 0.1 point, and the density deck
gives the same 19 markers of the same 11 rules. The TopMetal2 check passes.

Not checked
-----------

The kit's full DRC did not run on the filled GDS. The generator follows the
fill rules by construction, and the fill lies only in the top cell on
datatype 22, but sign-off's DRC of release 1.3 is the first check of that.
The block has not been timed with its fill, which is left to the extraction
from ``fill_metal.txt``.
