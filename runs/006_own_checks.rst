The project's own checks on bad inputs
======================================

Each of the project's own scripts was run once on a deliberately broken copy of its input, in a
scratch folder under ``build/``, and failed with a non-zero exit. The broken copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - placed DEF with history bank 2 rotated and two ADC pads swapped
     - ``FAULT: ... u_hist_bank_2.u_macro is E, not unrotated (R0 or MX)``, ``west pads are out
       of the pin table's order``, ``check_floorplan: 3 faults``
   * - placement hook of the flow
     - SDC with a misspelled pin
     - ``'get_pins u_pad_spi_csn/p2c' matches nothing``, exit 1
   * - ``make check-reset-x``
     - ``tlm_rx`` with the reset of its UART line register removed, in RTL and in the placed
       netlist
     - ``uart_tx is x`` and ``FAIL reset-x ...: 1 pins unknown``
   * - ``make check-scan``
     - placed netlist with one scan input of chain 3 tied low
     - ``chain 3: ... the chain is cut after 299 flops`` and ``FAIL scan-shift: 1 of 8 chains
       failed``
   * - ``make check-scan``
     - ``A_BIST_EN`` of ``u_tlm_buf_1`` wired to a chain flop
     - ``A_BIST_EN is 1 in test mode``, FAIL
   * - ``make check-clock``
     - placed DEF (no tree), and a tree with one leaf buffer moved about 1 mm
     - ``no clock tree built``; ``insertion delay 4.554 ns ... over 3.5 ns``, ``skew 2.355 ns
       ... over 0.6 ns``
   * - ``make check-utilization``
     - placed DEF with a limit of 52.5%
     - ``utilization 53.03% is over 52.5%``
   * - ``make check-decap``
     - DEF with the decap cells deleted
     - ``0.00% ... under 6%``
   * - ``make check-spares``
     - DEF with one spare cluster moved 600 um east
     - ``185 core points are over 250 um, the farthest 363.6 um``
   * - ``make check-ir``
     - sign-off reports with a rail over 2% at 1.25 times, with the ``ir`` check removed, and
       with a rail missing
     - ``vdd drops 2.127% ... over 2%``; ``the report holds no ir check``; ``no drop for vss``
   * - ``make check-signal-layers``
     - final DEF with one signal segment moved to TopMetal1
     - ``FAULT: _00001_ has wiring on TopMetal1``, ``FAIL signal-layers``

The IR check's bad inputs were written by hand in the layout of the sign-off report, since no
real report held an ``ir`` check at the time. Run 005 wrote no report file either, because it
was stopped before its end, so ``make check-ir`` has not yet run on a real report; its log gives
VDD at 2.04%, which is 2.55% at 1.25 times.
