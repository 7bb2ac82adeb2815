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
