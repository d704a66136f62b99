First synthesis and the choice of WINDOW
========================================

Run S1 synthesized the whole block at the slow corner (1.08 V, 125 C) with the
8.70 ns clock from its first run, with registers kept by name and the 32
instantiated clock gates kept. This run decided the size of the window.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - Cells (with 8 SRAMs)
     - Buffers
     - Ties
     - Logic cells
     - Registers
     - Cell area before scan (um²)
   * - 64
     - 19,403
     - 1,129
     - 2
     - 18,272
     - 3,482
     - 326,417
   * - 32
     - 16,711
     -
     -
     -
     -
     -

Both counts fall short of the 31,000-cell estimate, and 64 is the nearer of
the two, so ``WINDOW`` stays at 64. We add no logic to reach the estimate.
The planned size is corrected to the measured 19,430 cells, with no logic
added or removed, and the sign-off's ``cells`` ceiling becomes 39,000, twice
that count. The
difference comes mostly from the estimate's allowance for hold buffers at the
SRAM inputs (600 to 1,200 cells) and for scan, which is counted after the
flop swap, and from the register-heavy units being smaller than planned.

The synthesis report without wires showed -0.87 ns on the 32-bit event
counters, which are built as ripple chains, but the estimate with the
technology set-up's wire values met the clock by 0.12 ns. The first quick
placement without timing repair showed -0.48 ns on the receive CRC compare
into the event flags and on the transmit mux's select into the 64-bit CRC,
and -0.57 ns of hold at the SRAM data inputs, as the timing plan expected.
Both were gone after the layout flow's own repair (see the placement record).
