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

Revision B
----------

The change after release 1.0 was reviewed in the same way, in two rounds. Rows B1 to B5 concern
its first version, which held canceller adaptation on ADC over-range and was replaced by logging
that stops on the loss alarm. Rows B6 to B11 concern that replacement. The last column names the
runs and checks that cover each row and records no result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Clipping is monotone, so it cannot change the sign of ``e(m)`` while the canceller's
       estimate lies inside the ADC range. Skipping over-range samples conditions the loop on the
       signal's amplitude, and with 1,500 codes of leakage and a receive signal uniform within
       800 codes the held loop settles with about 127 codes of leakage left.
     - serious
     - Function dropped and replaced by logging that stops on the loss alarm, which has a stated
       need (entries before a fault are lost to host latency).
     - Nothing to test, since the function is gone.
   * - B2
     - A new flop on the datapath reset clears its CTRL bit on DP_RST, which the self-test
       requires, so the bit reads 0 after every self-test.
     - serious
     - The new CTRL flop resets with the register side's reset net only, the one LOG_EN's flop
       uses.
     - Bench runs ``freeze_bist`` and ``freeze_resets``; equivalence of the ECO netlist with the
       resynthesized patched RTL.
   * - B3
     - A spare flop that feeds a scan flop's next state or a clock gate makes capture depend on a
       value that shift sets at random, so release 1.0's patterns fail good revision B dies.
     - serious
     - The new terms are forced to 0 by ``test_mode``, so every scan flop's next-state logic is
       release 1.0's in test mode.
     - Capture simulation on the ECO netlist with LOG_FREEZE and LOSS_ALARM at 1, against what
       the release netlist captures; scan shift simulation through every chain.
   * - B4
     - The ECO is compared with a start that make rebuilds, so a changed tool or thread count
       gives a different base and every target still passes.
     - serious
     - Checksums of the release's final DEF and of each drawn layer of its final GDS are kept in
       the repository, and the ECO stage stops on a start that differs.
     - Start checksum check of the ECO stage, with a run on a doctored start that must stop.
   * - B5
     - The cell estimate was low by two or three gates, and used spares could still be counted as
       spares.
     - minor
     - The estimate is about 10 cells. The spare check on the ECO database counts unused spares
       only, against 1.5% and 250 um.
     - Spare check on the unused spares of the ECO database.
   * - B6
     - In capture with the read address at 0x01, the held read-data flop of bit 7 captures the
       unscanned LOG_FREEZE, where release 1.0 captures 0.
     - serious
     - The bit is forced to 0 in test mode before the read-back.
     - Capture simulation of B3, with the read address at 0x01.
   * - B7
     - A hold taken from the live alarm ends with a one-window alarm, and an unrelated CTRL write
       (a table swap with LOG_EN from the driver's copy) restarts logging, so the entries before
       the alarm are overwritten within 164 us at LOG_DIV 16.
     - serious
     - The hold is taken from the sticky LOSS_ALARM (STATUS bit 9), so logging stays stopped until
       the host clears it.
     - Bench run ``freeze_rearm``.
   * - B8
     - LOG_PTR is the oldest entry only once the ring has wrapped. After DP_RST, power-up or a
       self-test, an alarm after about 150 snapshots leaves 874 stale entries beyond LOG_PTR.
     - serious
     - Valid entries run back from LOG_PTR - 1, and the host stops at the first entry whose
       timestamp breaks the snapshot interval (interface note, "Logging stop on the loss alarm").
     - Bench run ``freeze_unwrapped``, read back from LOG_PTR - 1 with the timestamps checked
       against the model.
   * - B9
     - Incremental routing can move a neighbouring net onto Metal4 and Via3 while the
       changed-mask list says Metal1 to Metal3, and a reused Metal4 mask then leaves that net
       open.
     - serious
     - Every drawn layer of the ECO's GDS is compared with the release's, and the changed-mask
       list is the layers that differ. The ECO fails when a layer outside the planned set
       differs, and routing is confined to the planned layers.
     - Layer comparison in ``make signoff`` for the ECO level, with a run on a GDS with one shape
       moved on an unplanned layer that must fail.
   * - B10
     - If LOG_EN's flop sits behind a clock gate that opens only on register writes, a clear at
       its data input waits for the next write.
     - serious
     - In the release netlist LOG_EN's flop is a scan flop clocked from the configuration clock
       gate (``u_config_gate``), whose enable is the register-write strobe or reset. Its next
       state is a mux on the CTRL address decode between the held value and write data bit 3.
       The other flops behind that gate load the held write data whenever their address matches
       and the gate is open, so they do not hold through their own enable logic and the gate's
       enable cannot be widened. The hold therefore masks LOG_EN at the logger and at read data
       bit 3.
     - Bench runs ``freeze`` and ``freeze_rearm`` on the ECO's final netlist in gate simulation;
       equivalence of the ECO netlist with the resynthesized patched RTL.
   * - B11
     - A write that changes LOG_FREEZE and LOG_EN together meets the hold in no stated order,
       release 1.0 runs that write 1 to CTRL bit 7 expect it to read 0, and the faults of the
       new logic are not counted.
     - minor
     - The hold is taken from LOG_FREEZE's next state, one rule for every write (interface note,
       "Where requests meet"). Runs that write bit 7 are listed and changed. Every fault on the
       hold path and the new read-back counts as untested.
     - Bench run ``freeze_write``. The changed release runs are listed in the ECO's run record.

Revision C
----------

The first version of revision C's plan asked for clock power alone, with goals on the whole-run
power figure, and was reviewed in the same way against the requirements and the locked limits.
Rows C1 to C4 concern it. The plan's section "Revision C" carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A spare cluster's gate balanced by the tree like a flop leaves the three flops behind it
       one gate delay later than every other register. With the tree near its limits (3.35 ns
       latest sink, 0.45 ns skew, 0.25 ns through the gate), a used spare flop sees 3.60 ns of
       insertion and 0.70 ns of skew, and a metal-only ECO can neither add nor resize a tree
       cell to recover it.
     - serious
     - The tree is built through the spare gates as through every other gate, so the spare flops
       are the balanced sinks. The gate drives its three flops itself, and the clock check opens
       every cluster gate (enable on the cluster's tie-high net) before it measures.
     - ``make check-clock`` on revision C with the spare flops counted; ``make
       revc-spare-gate-trial``, the trial ECO that opens one cluster's gate in metal.
   * - C2
     - The power figure was not the peak workload's: the check counted activity over the whole
       3.08 ms workload run, of which only the 20,480-cycle steady-state window carries the peak
       traffic. On release 1.1's layout the window gives 163.84 mW, not 54.43 mW, and a static
       drop of 0.259% (VDD) and 0.241% (VSS). A goal on the whole-run figure would have been met
       or missed for the wrong reason.
     - serious
     - The locked limits of every level count power over the window. Releases 1.0 and 1.1 were
       measured again on it, and revision C's goals stand on it. The window also showed that the
       internal power of the 30 mA output pads (37.4 mW) is the largest lever.
     - Run 020 (``runs/020_power_window.rst``): both releases' power, IR and current density on
       the window; revision C's goals in its sign-off.
   * - C3
     - The budget was misadded and left out the gates' own clock power: the savings summed to
       22.8 mW, not 22.5, and 77 spare gates and up to about 140 inferred gates add about 0.9 mW
       of clock-pin power, leaving about 0.3 mW of margin on the goal.
     - moderate
     - The budget was derived again on the window with the gates' power on lines of their own,
       and the core goal leaves 1.4 mW for a tree that ends above its budget.
     - The power table by group in revision C's run record (``make power-groups``).
   * - C4
     - The plan's nominal bank sizes leave a 46 um gap between the backs of the middle banks, too
       narrow for a cluster, so points inside those banks would be about 400 um from a spare.
     - none
     - No change. The built floorplan differs from the nominal figures: release 1.0's spare map
       has a row of clusters in the gap between the second and third banks, and the farthest
       core point, macro interiors included, is 231.9 um from a spare gate and 238.6 um from a
       spare flop (run 019, ``make check-spares``). Revision C keeps the floorplan.
     - ``make check-spares`` on revision C.

Revision C's second layout
--------------------------

Faults found in release 2.0 and mended in revision C's second layout. The RTL mend is a patch in
``eco/`` on top of revision B's, and the flow mends apply to every later build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C5
     - TLM_RX_EN cleared during a frame's payload held the bit timer and the deframer inside that
       frame. After TLM_RX_EN returned to 1, the idle line and the next frame's header and payload
       were taken as the rest of the cut frame: ``uart_tx`` sent bytes that no frame carried,
       TLM_RX_FRAME was set for them, and the next frame's bytes were lost.
     - serious
     - While TLM_RX_EN is 0 the bit timer, the payload flag, the bit and byte counts and the
       header shift register are cleared, so the deframer hunts for a fresh header. The model
       does the same.
     - Bench run ``telemetry_rx_en`` (patch ``eco/tlm_rx_en_tb.patch``), which fails on the RTL
       without the mend.
   * - C6
     - The core ring was TopMetal1 on the west and east sides, where the requirements give
       TopMetal2, and the floorplan check passed any ring with some TopMetal2 on it.
     - moderate
     - The ring is TopMetal2 on every side, with pad straps on all four sides. The floorplan
       check reads the layer of each side of the ring.
     - ``make check-floorplan``, which fails on release 2.0's layout; sign-off ``ir`` and ``make
       check-current-density`` on the new grid.
   * - C7
     - The clock-tree hook left the bist and shift constraints loaded, so the SDC saved with the
       tree and every later stage described no mode of the chip, and the stage's slack was timed
       in that mixture.
     - moderate
     - The hook ends by taking off the test-mode bounds, case analysis and clocks and reading
       ``func.sdc`` again.
     - The saved SDC compared with one written from ``func.sdc`` alone.
   * - C8
     - The hand-off timing models and SPEF were built from the kit's cell Liberty and with the
       port nets' 1.5 pF pad-pin load, where the signed-off timing reads the platform's Liberty
       and leaves the port nets to their pin loads.
     - moderate
     - The views read the platform's Liberty and leave the 64 port nets out of the SPEF, as the
       flow's timing does.
     - ``make handoff``: the model sessions report exactly the 64 port nets without parasitics.

Revision C's third layout
-------------------------

A fault found in releases 2.0 and 2.1 and mended in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C9
     - The tree builder gave the DAC clock forwarder's select pin a leaf buffer of its own. The
       clock-tree hook moved that pin to the leaf of its data flops and left the buffer in the tree
       with no load, toggling with the clock (``clkbuf_leaf_425__00490_`` in release 2.1,
       ``clkbuf_leaf_469__00485_`` in release 2.0). No check saw it.
     - minor
     - The hook removes a tree buffer, and its net, that the move leaves without a load, and a
       parent left without one in turn.
     - ``make check-tree-loads``, which fails on the final netlists of releases 2.0 and 2.1.
