First placement at 100 MHz
==========================

Synthesis, floorplan, scan swap, power grid, global placement, scan stitch, repair and detailed
placement ran on the full design with CANCEL_TAPS = 8, in about a minute. Timing is at the slow
corner with 5% derates and 0.3 ns setup uncertainty, on ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,642 um square
   * - core
     - 1,916 x 1,913 um, 52.1% with scan area and macros at the floorplan
   * - history column
     - 1,716 um tall, channels 166.3 um between pin edges
   * - placed cells
     - 41,506 logic, 4,128 buffers, 426 ties, 727,279 um2
   * - scan chains
     - 8, 662 to 673 flops each, ``adc_data[k]`` to ``u_dac_out.dac_word[k]``
   * - worst slack, ``func`` and ``bist``
     - -3.775 ns (TNS -76.98 ns), all on output ports

By path group:

- ``clk_sample`` register to register, SRAM reads included: +0.61 ns (diplexer telemetry sum).
  A wire-bound path from ``u_history_log`` to the host read register was at -4.33 ns before a
  setup repair was added after global placement.
- ``mtx_clk`` +3.26 ns, ``spi_sck`` +1.93 ns, reset recovery +1.02 ns.
- ``dac_data`` -3.78 ns and ``mrx_data`` -3.23 ns. With ideal clocks the forwarded clocks have
  no insertion and no pad delay, so these paths carry the whole data pad delay against nothing.
  On a trial clock tree they came out at +0.05 and +0.99 ns; they are judged after the tree.
- ``irq``, ``alarm_n`` and ``uart_tx``: -1.51 to -2.03 ns. The 16 mA pad alone takes about
  5.6 ns into 10 pF at this corner. These outputs are asynchronous to any board clock and are
  bounded from their launching register; they were moved to 30 mA pads afterwards.

On the trial tree, hold at the fast corner missed on the ADC inputs (-1.16 ns) and the
``mtx_data`` inputs (-0.68 ns); their delay cells belong to the repair after the tree.

The register-to-register target (within about 5% of the period) is met. The placed-design
checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected
supplies) passed; each was seen to stop the flow on a bad input.
