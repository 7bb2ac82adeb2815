First synthesis and the canceller's tap count
=============================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the technology LEF,
registers kept by name and polarity, and ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - CANCEL_TAPS
     - cells
     - logic cells (no buffers or ties)
     - registers
     - standard-cell area
   * - 8
     - 42,198
     - 40,445
     - 5,321
     - 620,984 um2
   * - 6
     - 39,878
     - 38,548
     - 5,205
     - not placed yet

Both counts include the 84 pad cells and the 8 SRAM macros. The receive units alone come to
about 32,000 cells at 8 taps (canceller 9,969, slope equalizer 8,483, diplexer 7,272, two pilot
detectors 4,942, AGC 1,064), measured unit by unit before integration.

CANCEL_TAPS may be 6 to 10. Six taps come nearest the planned 32,000 cells, so the parameter is
set to 6. The design is still about 20% above the plan with the smallest tap count. No function
was cut or added to move the figure: the excess is in the fixed filters and the equalizer,
which the plan sizes by their band edges and coefficient widths.

The first chip-level run missed the clock by 11 ns on the path from ``spi_cs_n`` into the
register side's reset-overlap synchronizer, which had no exception yet, and synthesis then
relaxed the whole sample clock. With that crossing constrained, the register-to-register
estimate came within 1 ns of the period before placement, and placement met it (run 002).
