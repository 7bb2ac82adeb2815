First layout pass
=================

Clock tree, timing repair, spares, decap, global and detailed routing, ECO, fill, seal ring and
GDS on the design with six canceller taps, 8 threads. Each stage wrote a DEF under
``build/flow/def``.

Clock tree
----------

The first trees, with buffers every 100 um, had 43 levels, 3.9 to 4.5 ns of insertion and 627 ps
of skew. Buffer distance 300 um gave 3.1 to 3.7 ns. Distance 450 um with a skew bound of 0.2 ns
gave 2.55 to 3.15 ns and was kept. The DAC forwarding mux and the ``mrx_clk`` divider sit on
their data flops' leaf nets (5 and 7 loads), and 529 trunk nets carry a double-width,
double-spacing rule on Metal4 and Metal5.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and fix
   * - global route 1
     - overflow 23,047 on Metal2 and Metal4
     - the Metal1-to-Metal5 supply connection was one via array as wide as the core and walled
       off every vertical track; layer adjustments changed nothing. Limited to 8 cuts a rail
       segment (dropping it left rows east of the history column unfed)
   * - global route 2
     - overflow 9 with a Metal2 adjustment of 0.65
     - 0.5 gave 1, 0.4 gave 0
   * - global route 3
     - overflow 0, 167 antenna violations, 0 after repair
     -
   * - detailed route
     - 0 violations
     -

ECO
---

Hold into the SRAM data pins was reported as met inside the session that had just repaired
hold, and missed by 0.786 ns (library hold 1.02 ns) when the database was read again in a fresh
session. The ECO script therefore puts delay cells in front of those pins first (898 at the slow
corner, 713 at the fast) and judges every round in a fresh session. Fill cells are removed by
name before the ECO, since the stock removal also took the decap cells.

Final figures (extracted parasitics, one corner a session)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup WNS
     - slow hold WNS
     - fast setup WNS
     - fast hold WNS
   * - func
     - -0.025 ns (irq only)
     - +0.097 ns
     - +2.798 ns
     - +0.033 ns
   * - bist
     - as func
     - +0.097 ns
     - +2.798 ns
     - +0.033 ns
   * - shift
     - +10.935 ns
     - +0.182 ns
     - +13.162 ns
     - +0.033 ns

- Sample-clock insertion from the pad 1.976 to 2.282 ns, skew 0.307 ns, over 5,122 register and
  8 SRAM clock pins at the slow corner (``scripts/clock_latency.tcl`` on the final DEF).
- Decap 49,139 um2, 6.44% of the standard-cell area (``scripts/decap_share.py``).
- Spares 1,064 cells (836 gates, 228 flops), 2.22% of the instances, in 76 clusters; the
  farthest core point, macro interiors included, is 227.6 um from one (``scripts/spares.py``,
  map in ``doc/images/spare_map.png``, written by ``make check-spares``).
- Standard cells 763,224 um2, macros 1,211,016 um2, utilization 54.74%, die 2,627 um.
- No signal wire above Metal5 (``scripts/check_signal_layers.py``).
- Scan shift through all eight chains and the reset-from-X simulation pass on the final netlist.

Found and not fixed
-------------------

- The six VDD and six VSS core pads sit on the pad ring's own supply nets, and no strap joins
  them to the core ring. Sign-off's grid, IR and LVS checks do not see it. The IR feed points
  were set on the core ring facing each pad, so the IR figure assumes that connection. A trial
  after the run put the pads' supply pins on VDD, VSS, IOVDD and IOVSS before the ring is
  abutted (no ``*_RING`` nets are then made), and the power-grid analysis at once reported the
  core grid cut off from the pads: the core ring's connection to the pads draws no strap. That
  strap is the next fix; the trial is not committed.
- Four clock pins are over the 150 ps slew limit at the typical corner.
