Release 2.1 probed: the spare-gate trial, the tool rows, a tree buffer without a load
======================================================================================

This record covers probes on release 2.1's build (run 028, commit 25777b8), the older levels'
``tool:`` rows tried again on their rebuilt layouts, and run 029, the clean ``make signoff`` of the
clock-tree hook that removes a tree buffer left without a load.

Trial ECO on a gated spare flop on release 2.1's layout
-------------------------------------------------------

``make revc-spare-gate-trial`` ran on a copy of run 028's routed database (checkout of 25777b8,
4 layout threads). It moved cluster 24's gate enable from the cluster's tie-low net to its
tie-high net in metal only, routed the two nets again and timed the design with the router's
extraction::

   trial cluster 24: spare_24_clock_gate/GATE moved from spare_24_low to spare_24_high
   trial net spare_24_low: layers Metal1 Metal2 Metal3
   trial net spare_24_high: layers Metal1 Metal2 Metal3
   trial tree: 1046 cells, 5643 sinks, 51336 placed cells but fill
   trial arrival spare_24_flop_0/CLK 2.147 ns
   trial arrival spare_24_flop_1/CLK 2.147 ns
   trial arrival spare_24_flop_2/CLK 2.147 ns
   trial clock: 4907 sinks, insertion 2.043 to 2.593 ns, skew 0.550 ns
   trial router markers: 0
   spare_gate_trial: 0 faults

The opened flops are clocked inside the tree's range, within the 3.5 ns insertion and 0.6 ns skew
limits, with no cell, tree cell or clock sink changed. The router's log lists two markers that it
does not count (spacing on TopMetal1 among supply shapes); the trial writes no GDS, and no
sign-off DRC ran on the opened copy. On run 027's layout the trial had failed on that layout's own
skew (0.607 ns), which the hook's choice of leaf by clock arrival mended in run 028.

The tool rows tried again
-------------------------

Every ``tool:`` row was tried again with the command as installed, still version 1.6d.

- ``jaufen_ifm_revc:routing``: ``signoff run --only routing`` on run 028's build: 5 of 6 items
  pass; ``top_layer`` counts the 64 bond pads' TopMetal2 pin shapes (for instance ``adc_data[0]`` at
  105, 559 um) as signal nets above Metal5, as before.
- Release 1.0 and revision B were rebuilt at commit 818b541 (``make eco-layout`` and
  ``make eco-synth``, 8 layout threads, 9 minutes). The final DEFs are byte for byte those of runs
  019 and 025 (md5 26f36fb8... and f9c8b580...).
- ``jaufen_ifm:routing`` on release 1.0's rebuilt layout: the same 64 bond pads, 5 of 6 items.
- ``jaufen_ifm_eco1:equiv:registers``: 5 of 6 items; the same 10 of 5,215 registers
  (``u_core.u_pilot_lo.i_product_q[8]`` to ``[17]``) stay undecided at patience 2 (671 s).
- ``jaufen_ifm_eco1:goals:nets_rerouted`` (``--only frozen,goals``): 24 against at most 23, as
  before. The other goals had no figure in that partial run, which leaves out the checks that
  measure them; they are not judged by it.
- ``jaufen_ifm_eco1:routing``: the same 64 bond pads.

Every row stays open with its own check in its place; ``signoff/pending`` names the retry.

Inferred clock gates: 36 in release 2.1, 39 in release 2.0
----------------------------------------------------------

Synthesis reports 36 clock gates for 271 register bits in run 028. Release 2.0's RTL synthesized
again at 818b541 (``make revc-synth``) reports 39 for 288. Comparing the registers behind each
inferred gate in the two netlists, the only difference is the inbound telemetry bit timer
(``u_tlm_rx.bit_timer[15:0]`` and ``timer_counting``, 17 bits): TLM_RX_EN at 0 now clears them,
so they load on more than their enable, and synthesis gives them no gate.

Current density: 0.519 in run 027, 0.350 in run 028
----------------------------------------------------

Both worst items lie on the VSS Metal1 rail at y 1,731.24 um, the first row above history bank 2,
at about x 1,344 um (run 027) and 1,362 um (run 028), where the rail's via stacks stand 75.6 um
apart. The cells within 40 um of either place draw about 1 uW in all; the rail current there,
up to 0.104 mA at the workload's power in run 027 and 0.070 mA in run 028, flows along the rail
between via stacks, in parallel with the straps above, and does not come from the cells beside
it. No run isolated what moved it between the two layouts; both figures are within the limit.

A clock-tree buffer without a load
----------------------------------

A count of each tree buffer's loads on run 028's final netlist found one with none:
``clkbuf_leaf_425__00490_`` (``sg13g2_buf_4``), driven from ``clknet_leaf_59__00490_``. Runs 026 and
027 have it too. A print at the start of the clock-tree hook on a build of the same commit showed
that the tree builder gave the DAC clock forwarder's select pin this leaf alone; the hook then
moves the select to the leaf of its data flops (FLW-0032), and the buffer stayed, toggling with
its input and no load. No check of the command or of the project flagged it.

Commit 3c44f77 removes a tree buffer and its net when the moved pin was their only load, and a
parent left with no load in turn (FLW-0048). A build of that commit to the filled database
(``make revc-finish``, 8 threads) logged::

   [INFO FLW-0048] clkbuf_leaf_425__00490_ on clknet_leaf_425__00490_ has no load left and is removed

and had 1,047 tree cells with none left without a load; ``make revc-check-clock`` passed with
skew 0.551 ns.

Of release 2.1's 1,048 tree cells (run 028's final netlist, traced as ``scripts/power_groups.py``
traces the clock), 776 drive only clock sinks, 58 drive sinks and tree cells, and 214 drive only
tree cells. 86 of those 214 drive a single tree cell, 48 of them ``sg13g2_buf_1``; 24 lie below the
modem clock mux (``u_mtx_clk_mux``) and 20 below the history banks' read gates. Of the leaves, 468
drive 8 sinks and 109 drive 1 to 4. No run tried a tree without the single-load cells; the tree's
skew (0.557 ns) leaves 43 ps to its limit.

The own check ``check-tree-loads`` (commit d566654, ``scripts/tree_loads.py``) faults every tree
buffer or inverter that drives no load. On run 028's final netlist it reports
``clkbuf_leaf_425__00490_`` and fails; on release 2.0's, rebuilt at 818b541 with a final DEF equal
to run 025's (md5 1dba7a27...), it reports ``clkbuf_leaf_469__00485_``, the same fault; on release
1.0's and revision B's rebuilt netlists it passes (1,548 cells); ``make check-tree-loads-bad`` adds an unloaded buffer on a leaf net of run 029's
netlist and fails as it must.

Run 029: release 2.2
--------------------

Run 029 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 3c44f77 with an
empty ``build/``, 15:57 to 17:40, 8 layout threads, exit 0. The hook logged FLW-0048 for
``clkbuf_leaf_425__00490_``, and the final DEF (md5 9d6f98e61d291adba8e5a367d339d401) equals that
of the build above::

   jaufen_ifm_revc: SIGNOFF OPEN jaufen_ifm_revc (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; own checks pass

All 12 own checks of that commit passed. ``make signoff SIGNOFF_REUSE=1`` at commit 5ebb199 on the
same build, which reruns the own checks without the command, passed all 13, ``check-tree-loads``
among them (1,047 tree cells, at least 1 load each), with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 028)
     - Release 2.2 (run 029)
   * - power on the window, core (mW)
     - 132.82, 39.14
     - 132.81, 39.12
   * - setup, hold (ns)
     - +0.205, +0.077
     - +0.205 (``uart_tx``), +0.070 (``u_hist_bank_2.dout[20]`` scan input, fast)
   * - with the fill (ns)
     - +0.203, +0.099
     - +0.203, +0.101
   * - telemetry sum before and after the fill, router's extraction (ns)
     - +0.46, +0.34
     - +0.58, +0.48
   * - clock insertion, skew (ns)
     - 2.069 to 2.626, 0.557
     - 2.069 to 2.632, 0.564
   * - tree cells, mW
     - 1,048, 4.82
     - 1,047, 4.82
   * - IR at 1.25x, VDD and VSS (%)
     - 0.316, 0.286
     - 0.317, 0.283
   * - current density (of the limit)
     - 0.350
     - 0.489, at the place of run 027's worst
   * - signal wire segments, nets
     - 767,623, 46,210
     - 767,287, 46,189

Coverage (98.90% lines, 97.20% branches), mutants (28 of 30, 20 of 20), LVS (25 of 25) and DRC
(591 rules, no marker counted) are as in run 028. ``make handoff`` on run 029's build wrote all 13
views with exit 0, each corner's views in a session of its own; the typical SPEF holds 46,189
nets, and each of the three model sessions reported exactly the 64 port nets without parasitics.
The final database's sha256 is e169c6eb4f50c294609338e0e79333a5f1316be409b20e89ed0d8caec88984d9.

``make revc-spare-gate-trial`` on the same layout (a build of the same content in another folder,
4 layout threads)::

   trial tree: 1045 cells, 5643 sinks, 51306 placed cells but fill
   trial arrival spare_24_flop_0/CLK 2.129 ns
   trial clock: 4907 sinks, insertion 2.046 to 2.600 ns, skew 0.554 ns
   trial router markers: 0
   spare_gate_trial: 0 faults
