Placement on the designed floorplan
===================================

The first layout runs took the full netlist (19,403 cells, eight SRAMs)
through floorplan, scan swap, power grid and timing-driven placement, and
were judged at placement and at a global-route estimate run outside the flow.
Timing is at the slow corner with the func constraints, ideal clocks and the
technology set-up's wire values.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline or change
     - Start utilization
     - WNS / TNS (ns)
     - Global-route estimate
   * - P1
     - core 2240 x 1402 um, column gap 31 um, SRAM Liberty from the platform
     - 50.2% (check fails)
     - +0.31 / 0
     - not run
   * - P2
     - strips 284 um, SRAM Liberty from the PDK
     - 53.6%
     - +0.353 / 0
     - 955 tracks over, 122% at worst
   * - P3
     - column gap 40 um
     - 53.6%
     - +0.133 / 0
     - 12 tracks over, 88%
   * - P4
     - column gap 40 um, scan paths timed (``scan_en`` free in the flow)
     - 53.6%
     - +0.268 / 0
     - 831 tracks over, 110%
   * - P5
     - strips 272 um, column gap 56 um
     - 53.6%
     - +0.397 / 0
     - 94 tracks over, 87%, no area over 100%

P1 missed the 54% starting utilization, because the planned outline assumed
0.5 mm² of cells and the measured netlist has 0.377 mm² after the scan swap.
We narrowed the side strips until the start came to 53.6% and kept the die
at 1.6:1 (2233.44 by 1394.82 um, ratio 1.6012). The SRAM views of the
platform give ``A_DOUT`` a capacitance limit in the wrong unit, which caused
512 false violations, so the flow reads the PDK's SRAM Liberty.

Every wire between a channel and the middle region passes through the gap
between the SRAM columns. Over three placement seeds the overflow at the
gap's mouth was about 800 tracks at 40 um, 64 to 500 at 48 um and 53 to 153
at 56 um, so the gap is 56 um. Partial-density blockages in the channels made
the placer leave them empty and move cells about 100 um on average, so we
dropped them.

P5 is the placement that the back end continues from. The worst paths are the
CRC logic in ``u_tx_mux`` and ``u_rx_deaggregator``. The SRAM read paths
(macro output to capture register) keep about 1.0 ns. Hold at the SRAM data
inputs is -0.55 ns with ideal clocks and is repaired after the clock tree.
The placed picture shows the west strip and the lower east strip nearly
empty: at 0.377 mm² of cells the placer packs the logic into the middle
region, next to the channels.

Not checked at this stage: hold, routing, and the scan chains in simulation.
