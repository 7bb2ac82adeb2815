Design review
=============

The plan went through two rounds of review by readers who had no part in it and saw only the
requirements and the plan. Each finding below came with a failing case. The first round's fixes are in the
architecture the plan starts from; the second round's fixes are in the plan and the RTL. The
last column names the testbench run (``+test=NAME``), flow stage or sign-off check that covers
the row, and its state is given in the README's table of open items.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - MISO from a falling-edge flop leaves 4.7 ns for pad, tree, clock-to-output and a 4.1 to
       4.3 ns output pad into 10 pF, about 1 to 2 ns short at the slow corner.
     - serious
     - MISO launched on the rising edge one bit ahead (29.7 ns budget).
     - ``spi_miso`` setup at the slow corner and hold at the fast corner in ``func``
       (sign-off slack); bench run ``spi``.
   * - 2
     - Read data cannot cross, wait behind the logger, read a 7.35 ns bank and cross back in the
       25 ns between the last address bit and the first data bit.
     - serious
     - Turnaround of 8 cycles (400 ns at 20 MHz) carrying the busy status; read data held.
     - Bench run ``spi``: every window at 20 MHz and a history read that meets a logger write.
   * - 3
     - A request toggle reset by ``spi_cs_n`` clears held data before the sample side takes it,
       and its return writes 0 to address 0.
     - serious
     - Toggle and held registers reset by ``rst_n`` only; ``spi_cs_n`` resets the bit counter,
       shift register and decode; toggle flips only at a complete frame's end.
     - Bench run ``spi`` (aborts at every bit, back-to-back frames); four-state reset
       simulation.
   * - 4
     - ``dac_clk`` from a 10 ns flop is a 20 ns clock, so the DAC converts every second sample.
     - serious
     - ``clk_sample`` forwarded through a mux cell with the clock on its select.
     - Bench ``FIGURE tx_samples_per_kcycle`` in run ``workload``; ``dac_data`` timing in
       ``func`` at both corners.
   * - 5
     - Data and forwarded clock leave together through like pads, so output hold fails by 0.5
       to 0.7 ns on ``mrx_data`` and ``dac_data``.
     - serious
     - Each data bit lags its clock by three ``sg13g2_dlygate4sd3_1``.
     - Output setup and hold on ``mrx_data`` and ``dac_data`` in every mode at both corners.
   * - 6
     - A canceller behind the receive filter sees 30 to 37 samples of group delay and the
       filter's response, beyond 8 taps and a 0 to 31 bulk delay.
     - serious
     - Canceller on the captured ADC stream ahead of the diplexer; transition bands of at least
       6 MHz; bulk delay range from the latency budget.
     - Bench run ``echo`` at the longest stated latency, residual leakage power against the
       model.
   * - 7
     - A 100 um history channel holds about 31,000 um2 of rows against 26,000 to 43,000 um2 of
       pin-edge logic.
     - serious
     - Channels of at least 160 um between pin edges; snapshot register and read mux outside.
     - Placed channel density and the global-route overflow map.
   * - 8
     - Rotated banks put their Metal4 supply bars parallel to the Metal5 straps, so none
       connects.
     - serious
     - Banks unrotated, a Metal5 macro grid across the bars.
     - Unconnected-supply check in the flow; sign-off ``grid`` and ``macros``.
   * - 9
     - The datapath reset bit is itself a scan flop, so a shifted 1 clears most flops in
       mid-shift.
     - serious
     - In test mode every reset pin follows ``rst_n`` alone; register and ``spi_cs_n`` resets
       are inactive.
     - Scan shift simulation through every chain on the final netlist (``make check-scan``,
       passes).
   * - 10
     - A self-test started on a live datapath leaves half a coefficient set stale and stalls the
       framer.
     - serious
     - Start accepted only with DP_RST held; refusal flagged; tables reloaded before release.
     - Bench run ``bist``: refused start, full test, traffic after release.
   * - 11
     - FIFO halves reset apart let the write side count 11 entries in 8.
     - minor
     - One FIFO reset released through each side's synchronizer; fixed start level.
     - Bench runs ``fifo_phase_a``, ``fifo_phase_b``, ``fifo_phase_c`` and ``resets``.
   * - 12
     - With a separate gate on ``A_BIST_CLK`` the ``bist`` mode times a stopped branch.
     - minor
     - One gate per macro on both clock pins.
     - ``bist`` mode timing.
   * - 13
     - One error-sign copy per two taps still drives 40 loads, and flat synthesis merges copies.
     - minor
     - Copies of at most 8 loads, kept through synthesis.
     - Synthesized register count and the sign-off fanout check.
   * - 14
     - On a 350 um grid a bank's centre was 272 um from the nearest spare site.
     - minor
     - Extra clusters along channels and margins at most 275 um apart.
     - Spare-cell map script (``make check-spares``: farthest point 227.6 um, passes).
   * - 15
     - Shift can change ``A_BIST_EN`` while an enable is high.
     - minor
     - Enables and ``A_BIST_EN`` forced low in test mode.
     - Scan shift simulation; assertion on the macro pins in the bench.
   * - 16
     - ``spi_cs_n`` idling high holds the SPI flops in reset during shift.
     - minor
     - Covered by row 9's rule.
     - Scan shift simulation.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The host clears DP_RST 50 us into a 205 us self-test. The fetch and the logger then use
       the macros while ``A_BIST_EN`` is 1, and ``A_BIST_EN`` can fall with ``A_MEN`` high.
     - serious
     - A write that clears DP_RST is refused, and RST_REFUSED set, from the start until
       ``A_BIST_EN`` has been low for a cycle.
     - Bench run ``bist`` (release attempted in mid-test).
   * - 18
     - A frame that spans ``rst_n`` can complete, load part of its address, or send a request
       with cleared fields.
     - serious
     - A register-side flag set by reset and cleared by the SPI side's idle flag (chip select
       high with no ``spi_sck`` edge since), seen through a synchronizer; requests are discarded
       while it is set.
     - Bench run ``resets`` (``rst_n`` pulse in mid-frame at three bit positions).
   * - 19
     - Capture paths between domains on the common test clock were timed in no mode, so hold
       between the ``mtx_clk`` and ``clk_sample`` trees could fail on a good chip.
     - serious
     - ``scan_en`` left free in the ``shift`` constraints, so capture paths are timed on the
       test clock and repaired for hold.
     - ``shift`` mode hold at the fast corner (sign-off slack, met in the first whole run).
   * - 20
     - 40 um halos on the backs of banks 1 and 2 cover the 46 um gap, so the nearest spare site
       is about 400 um from its middle.
     - serious
     - Halos of 10 um on the pinless back edges, rows in the gap, spare clusters there.
     - Floorplan script and the spare-cell map (``make check-spares``, passes).
