First whole sign-off run
========================

The sign-off command ran on the first routed, filled GDS in all three modes at the slow and
fast corners, with ``patience = 2`` and without the kit's extra DRC rules. Every check finished
except ``drc``, whose density deck was still running after 70 minutes when the session that
started it ended, so the run printed no verdict. The lines below are from its log.

::

    PASS  lock, design, size, structure, equiv, bench, placement, grid, coverage, corners,
          exceptions, sdc, gatesim, rtl
    OPEN  crossings    16 of 17   rst_n resets the SPI domain directly
    OPEN  slack        61 of 63   output_setup/func and bist/slow: -1.5784 ns, irq to irq
                                  (3 of 28 endpoints: irq, alarm_n, uart_tx)
    OPEN  routing      5 of 6     top_layer: 64 nets above Metal5 (the bond pads' TopMetal2)
    FAIL  constrained  24 of 26   spi_sck to clk_sample: no bound into u_cs_sync.stage_q[0]
    OPEN  clocks       24 of 27   slew at typical 160.92 ps (at most 150), 4 of 5,438 pins
    ERROR macros       17 of 19   bondpad_70x70: its [[macro]] needs a lib and a model
    OPEN  ir           1 of 2     drop/VDD: 2.0392 % (at most 1.6), 24.5 mV
    FAIL  mutants      1 of 2     83.3 % (at least 85), 25 of 30 caught
    FAIL  antenna, parasitics, electrical, power, lvs: each only for a pending row under which
          nothing failed any more (the checks themselves passed)

After the run:

- The bench gained a clock-free reset pulse in test mode; the mutation check then caught 26 of
  30 over all modules and 17 of 20 in control logic (run on the same RTL with
  ``--only bench,mutants``).
- The SPI domain's pin reset gets a crossing entry of its own, with its reason.
- The bond pad's macro entry gets a Liberty view and a model of its one terminal (an input, as
  the LEF gives no direction); ``--only macros`` then passes 19 of 19 items.
- The pending list drops the rows under which nothing failed.

Coverage was 98.1% of lines and 94.6% of branches. Gate-level simulation passed on the
synthesized and final netlists from three random starts and from all ones. The ``rtl`` check
rests 431 of 17,417 compare points (the AGC's gain register among them) on 20,000 random cycles.

DRC alone
---------

``--only drc`` was run again on the same GDS. Its front and well decks found nothing. The back
deck found 1,129 markers, of which 1,099 are Pad.fR (noted, not counted) and 30 count: V2.c,
V3.c and V4.c 8 each, Pas.c 5 and one more. The density deck was still on the Metal1 fill rules
after 24 minutes when this record was written, so density is still not read.
