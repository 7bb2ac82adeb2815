Revision C: output pads, clock gates and the tree built for power
================================================================

Revision C is built from revision B's patched RTL in ``build/revc`` (``make revc-NAME``). This
record covers its development builds (run 021, attempts A to D, each a full build from the clock
tree to the filled GDS with ``make revc-finish``, judged by ``signoff run --only
power,slack,clocks,electrical`` on its final DEF), the trial ECO on a gated spare flop, and its
whole sign-off in run 024, the clean ``make signoff`` of all three levels, the ECO margin that
mended its filled-database timing, and run 025, the clean ``make signoff`` that declares release
2.0. Runs 022 (revision C's sign-off alone) and 023 (a clean ``make signoff``) were cut off when
their machine stopped, and no figure here comes from them. Every build ran at 8 layout threads.

The first tree of release 1.0
-----------------------------

Release 1.0's tree has 1,548 buffers and inverters by ``make power-groups`` (the tree builder
reported 1,528 for ``clk_sample``) for 5,461 clock pins, and takes 7.59 mW on the peak window
(run 020). The builder's log of run 019 shows what made it so large::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the
   registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 8 pin(s) at most
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:26, 2:32, 3:33, 4:51, 5:98, 6:295, 7:257, 8:126..
   [INFO CTS-0017]     Max level of the clock tree: 23.
   [INFO CTS-0100]  Leaf buffers 967

The builder also held back 212 ps of its 200 ps skew bound for later steps ("The tree is
balanced: 212 ps are kept back"), reported the tree's skew as 644 ps with the RTL gates' early
clocks counted ("reaches a clock gate or divider 1736.7 ps before its last register"). The
library's slew aim of 84 ps at the slow corner, against
150 ps allowed at the typical one,
kept most leaves at 6 or 7 pins, and stages of at most 450 um from the southwest pad gave 23 levels
with 427 nets of a single load. Trial trees on release 1.0's placed database, one setting at a
time, gave 1,202 to 1,281 cells with slew aims of 160 to 240 ps and about 1,030 with stages of 800
or 1,200 um as well; a skew bound from 0.3 to 1.5 ns, ``-no_timing`` and ``-no_insertion_delay``
changed the count little or made it worse.

Synthesis with clock gates
--------------------------

The kit's Liberty marks ``sg13g2_slgcp_1`` as not to be used, so synthesis frees it for the gates
it infers. With the mission constraints, synthesis then inferred no gate at all::

   Note: [SEQ-011] module jaufen_ifm: no clock gates: no enable can be taken; 12 register bits are kept

Trial syntheses with parts of the constraints found the cause in the two exceptions on ``rst_n``
(``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``): with them every
asynchronous reset behind the pin counts as untimed, and an enable beside an untimed reset keeps
its multiplexer. Synthesis alone drops them (``tools/synth.tcl``); the reset reaches the registers
only through the synchronizers, and sign-off reads the constraints unchanged::

   Note: [SEQ-011] module jaufen_ifm: 39 clock gates for 288 bits, of which 0 keep a multiplexer;
   no gate for 84 bits in small sets and 1 with a late or untimed enable; 12 register bits are kept

The enable paths into the gates are timed at each gate's clock pin, as clock-gating checks of
``clk_sample`` with the gate's earlier clock, the same 0.3 ns uncertainty and the derates. On
attempt D's layout with sign-off's slow-corner parasitics the worst of the 39 had 4.839 ns of setup
slack and 0.839 ns of hold; their gate clocks arrive about 0.7 ns before their flops'. Eleven of
the 39 gates drive 4 to 7 flops, where synthesis splits an enable's set of at least 8
bits. The netlist keeps 5,207 registers, as without gates, and 39,219 cells against 39,631 for
revision B's own synthesis. Its utilization by the freeze definition is 51.95% on release 1.0's
outline, within the held 51.89% to 52.11%.

Attempts
--------

.. list-table:: Development builds of run 021, peak window, peak window
   :header-rows: 1

   * - Attempt
     - Change
     - Tree cells
     - Tree power
     - ``power_mw``
     - Core
     - Setup / hold
     - Result
   * - release 1.1
     - (run 020)
     - 1,548
     - 7.59 mW
     - 163.84
     - 44.02
     - +0.201 / +0.052
     -
   * - A
     - 16 mA pads, inferred gates, gated spare clusters; stages of 800 um, slew aim 200 ps,
       ``sg13g2_buf_4`` leaves, skew bound 0.3 ns
     - 1,109
     - 5.74 mW
     - 134.00
     - 40.31
     - +0.197 / +0.015
     - all four checks pass
   * - B
     - A with the tree sized to its loads
     - 1,109
     - 4.86 mW
     - 133.04
     - 39.35
     - +0.202 / -0.018
     - hold at an SRAM data pin, slew 0.737 ns at ``u_tilt_table_0`` A_REN
   * - B'
     - B without sizing of branches to an SRAM
     - 1,109
     -
     -
     -
     - +0.20 / -0.002
     - the same two misses, smaller
   * - C
     - B' with 0.12 ns of hold margin at SRAM data pins in the ECO
     - 1,109
     -
     -
     -
     - pass
     - slew 0.631 ns at A_REN
   * - D
     - C with every SRAM input over 0.35 ns behind a logic gate given a buffer in the ECO
     - 1,109
     - 4.88 mW
     - 133.07
     - 39.38
     - +0.202 / +0.046
     - all four checks pass; rebuilt by run 024 with the same figures

Without the explicit leaf cell, the builder in the flow chose mostly ``sg13g2_buf_1`` leaves of 5
or 6 pins (1,251 cells); with ``sg13g2_buf_4`` leaves nearly all leaves drive 8 pins. The sizing
pass (``flow/tree_sizing.tcl``) then took 809 of 849 buffers one size down, most leaves to
``sg13g2_buf_2``, without moving the latest clock pin (2.311 ns at placement). It took the tree
from 5.74 to 4.88 mW, within the 5.0 mW budget.

Both misses of B sat at SRAM pins, which the ECO had judged with margin on its own extraction.
A_REN of ``u_tilt_table_0`` is driven by an ``sg13g2_o21ai_1``, which the ECO's rule for weak
buffers did not cover; the ECO now gives such a pin a buffer of its own when its slew exceeds a
bound that each level sets (0.5 ns for release 1.0, 0.35 ns for revision C), and holds SRAM data
pins to a margin that each level sets (0.05 and 0.12 ns). Release 1.0's final DEF stayed byte for
byte the same with every change of this record at its defaults (md5 26f36fb8, rebuilt twice in
``build/relchk``).

The tree stays above 900 cells. Its 791 leaves, nearly all of 8 pins, are within a quarter of the
about 630 that its roughly 5,050 pins below the gates need, but the builder keeps its 318 branch cells at a
fanout of 3.7 on average, where a fanout of 8 at every level would need about 115. No setting of
the builder moved that, so the count is listed as missed; its power is within budget.

Trial ECO on a gated spare flop
-------------------------------

``make revc-spare-gate-trial`` on a copy of the routed database of D (cluster 24, near the
register file) moved ``spare_24_clock_gate/GATE`` from the cluster's tie-low net to its tie-high
net, routed the two nets again and timed the design with the router's extraction::

   trial cluster 24: spare_24_clock_gate/GATE moved from spare_24_low to spare_24_high
   trial net spare_24_low: layers Metal1 Metal2 Metal3
   trial net spare_24_high: layers Metal1 Metal2 Metal3
   trial tree: 1108 cells, 5645 sinks, 51224 placed cells but fill
   trial arrival spare_24_flop_0/CLK 2.240 ns
   trial clock: 4907 sinks, insertion 2.028 to 2.543 ns, skew 0.515 ns
   trial router markers: 0
   spare_gate_trial: 0 faults

The tree's cells, its sinks and every placed cell stayed as they were, the router left no
marker, and the opened flops are clocked at 2.240 ns, inside the other registers' 2.028 to 2.543
ns. The 4,907 timed sinks leave out the 228 flops of the 76 clusters that stay closed. A first
trial on attempt A's layout gave the same: 2.255 ns inside 2.050 to 2.530 ns, the tie-high net
there on Metal1 to Metal4.

The first equivalence proof
---------------------------

The first proof of ``make equiv`` (the RTL's reference against the synthesized netlist) either
proved in about two minutes or did not end, on the same inputs (runs 016 to 019). Run beside
this work on release 1.0's netlist of run 019, the searches that gave no answer all stopped on the
same two compare points, the top bits of the diplexer's receive sum::

   ladder: budget-exhausted: 2 compare points are not decided: _3352_[23]@1, _3352_[24]@1

``_3352_`` is ``rx_sum_q`` in the reference. The ladder that the synthesis hints name (``guide
cells adders mapped``) goes from the reference, where each band sum is a chain of 16 constant
products and 25-bit adds, straight to ``cells.v``, where the three sums are full-adder trees
(5,225 of them, over one shared operand word). The difference is one of proof, not of function:
the receive-sum cone cut out of the netlist matched the RTL's sum on 8,192 random and 1,600
extreme operand sets, and proved alone in 7 s on three or four threads but not in 300 s on one.
``equiv-synth`` now puts the stage ``sums.v``, where the sums are still words, ahead of ``cells.v``
and searches on one thread with a 300 s budget; the retry loop is gone, so a search without an
answer fails the target.

.. list-table:: Searches on release 1.0's inputs
   :header-rows: 1

   * - Ladder
     - Threads
     - Result
   * - cells, adders, mapped
     - 4
     - proved in 65 and 62 s; no answer in 292 s
   * - cells, adders, mapped
     - 1
     - no answer in 592 s
   * - sums, cells, adders, mapped
     - 4
     - proved in 60 and 62 s; no answer in 292 s (``rx_sum_q[23]``, ``[24]``)
   * - sums, cells, adders, mapped
     - 1
     - proved in 104, 123, 126, 123 and 122 s

Then ``make equiv`` five times in a row at commit 777e38b (2472f2c before it was put on main),
on release 1.0's netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Exit
     - Wall
     - First proof, one search
     - Second proof
   * - 1
     - 0
     - 129.6 s
     - 127.3 s
     - 0.8 s
   * - 2
     - 0
     - 119.1 s
     - 116.7 s
     - 0.8 s
   * - 3
     - 0
     - 116.6 s
     - 114.4 s
     - 0.9 s
   * - 4
     - 0
     - 105.8 s
     - 103.5 s
     - 1.0 s
   * - 5
     - 0
     - 122.8 s
     - 120.3 s
     - 0.9 s

The one-thread search is not the same byte for byte from run to run (two kept certificates of the
same inputs differed in 9 of 337 steps), so "every time" rests on eleven one-thread proofs of
these inputs, 103 to 127 s against the 300 s budget, and none that failed. On four threads the
search with ``sums.v`` still left the two bits open once in three, for a reason that the checker
does not report.

Revision C's netlist takes the same proof with its ``--hints`` folder, whose ``hints.lec`` names
the job key ``clock_gates: as_enables`` (a library clock gate may stand for its flops' enable).
``make revc-equiv`` proved the patched RTL equal to the clock-gated netlist, and that netlist
equal to the placed one, in 125 s in all.

Revision B's bad case
~~~~~~~~~~~~~~~~~~~~~

``make eco-equiv-bad`` showed the ECO proof failing only as "no answer" (exit 2). It now plants
a real difference in a copy of revision B's routed netlist (``eco/readback_bit6.txt``: the read
data of CTRL bit 7 moves onto the bit-6 flop, and bit 7 goes back to release 1.0's net) and passes
only when the proof ends with exit 1 and names ``spi_miso``::

   netlist_rewire: 2 pins connected, 0 new nets, wrote build/eco/eq_bad/planted.v
   Verdict: NOT-EQUIVALENT (exit 1)
   PASS eco-equiv-bad: the proof ends on the planted difference at spi_miso (exit 1)

The report names ``rdata[6]`` among the differing points. A hold taken from the live alarm was
tried first and ended as exit 2: the difference needs LOG_FREEZE written and a loss alarm, deeper
than the checker's traces reach. The target printed FAIL on that case, on the old tied-low case
(exit 2) and on an unchanged copy (exit 0).

Sign-off of all three levels, run 024
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit f75546c with an empty
``build/``, on a new machine (15 cores), 09:21 to 11:38 UTC: release 1.0, revision B and
revision C each to its filled GDS, through the sign-off command and its own checks. It ended with
exit 2 and these lines::

   jaufen_ifm: SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks pass
   jaufen_ifm_eco1: SIGNOFF OPEN jaufen_ifm_eco1 (not signed off): 27 passed; open: equiv, routing, goals; not applicable: rebuilt, levels, faults, record; own checks pass
   jaufen_ifm_revc: SIGNOFF OPEN jaufen_ifm_revc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks failing: check-fill-timing

Releases 1.0 and 1.1 gave their earlier figures and verdicts, with the window's power (163.84 mW).
Revision C's command passed every check but ``routing``, which failed for the bond pads alone (64
signal nets above Metal5, its ``tool:`` row); ``make check-signal-layers`` stands in and passes
(760,991 segments of 46,192 nets on Metal1 to Metal5). Its three locked goals are met. The run
wrote revision C's rows into ``runs/signoff.csv``.

.. list-table:: Revision C, run 024
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Result
   * - ``power_mw`` on the window
     - at most 140.0 mW
     - 133.07 mW (pads 93.69 mW)
   * - core, ``power_mw - pad_power_mw``
     - at most 42.0 mW
     - 39.38 mW
   * - setup slack
     - at least 0.10 ns
     - +0.202 ns (func and bist, slow)
   * - hold slack
     - at least 0
     - +0.046 ns (func and bist, fast)
   * - clock-pin slew, typical
     - 150 ps
     - 109 ps
   * - insertion and skew, every register and macro clock pin (``make check-clock``)
     - 3.5 ns, 0.6 ns
     - 2.054 to 2.567 ns, 0.512 ns
   * - filled-database timing (``make check-fill-timing``)
     - closes in every mode and corner
     - **fails**: setup -0.024 ns in func and bist at the slow corner, hold +0.101 ns
   * - static drop at 1x, 1.25x (``make check-ir``)
     - 1.6%, 2%
     - VDD 0.235% and 0.294%, VSS 0.197% and 0.246%
   * - worst current against its limit at 1.25x
     - 1
     - 0.476 (Metal1 cell pins)
   * - utilization by the freeze definition; routed
     - 52% held to 51.89 to 52.11%
     - 51.95%; 54.28%
   * - decap; spares
     - 6%; 1.5%, 250 um
     - 6.44%; 1,155 (2.46%), farthest core point 226.9 um
   * - scan shift, reset from X, floorplan
     - every chain; known outputs
     - 5,207 flops on 8 chains; 3 of 3 designs; 0 faults
   * - equivalence (RTL to synthesis, synthesis to placement)
     - proved
     - both proved

``make revc-power-groups`` on run 024's sign-off folder:

.. code-block:: text

   group                                                  cells         mW
   pads, switching (board loads included)                    59      82.46
   pads, internal                                            84      11.23
   function flops and latches, clocked every cycle         2885      18.82
   function flops behind a clock gate                      2328       1.41
   clock tree buffers and inverters                        1109       4.88
   spare flops                                              231       0.00
   spare cluster clock gates                                 77       0.11
   clock gates inferred in synthesis                         39       0.06
   clock gates of the RTL                                    68       0.11
   SRAMs                                                      8       0.57
   combinational logic, data-path buffers and the rest    40147      13.41
   core (power_mw - pad_power_mw)                                    39.38
   total (power_mw)                                                 133.07

Before and after, on the same window: pad internal power 37.37 to 11.23 mW, the tree 7.59 mW in
1,548 cells to 4.88 mW in 1,109, the spare flops 1.22 to 0.11 mW (their gates), the core 44.02 to
39.38 mW and the total 163.84 to 133.07 mW.

The filled-database check reads the router's extraction with every fill shape (395.78 pF of wire
without the fill, 420.79 pF with it); its worst path lost 0.141 ns to the fill at the slow corner
and ends 24 ps short, where release 1.0's layout keeps +0.029 ns. Run 024 therefore did not
sign off revision C. The ECO that mends this follows below (run 025).

The first equivalence proof on this machine
-------------------------------------------

On the machine of run 024 the first proof of ``make equiv`` (one thread, ``sums.v`` in the
ladder, 300 s) gave no answer twice in a row on release 1.0's netlist (md5 e6a525c5..., the
same in run 024 and in a CI dry run of f75546c): in the CI dry run beside run 024, and once more
alone, each with ``rx_sum_q[12]`` to ``[24]`` open after 292 s ("ladder: budget-exhausted: 2
compare points are not decided: _3352_[23]@1, _3352_[24]@1"). The same job on eight threads
then proved in 48.7 s and 56.7 s; ``tools/flow.mk`` now gives the first proof eight threads.
Revision C's proofs passed in run 024 at one thread.

The first equivalence proof, ended every time
---------------------------------------------

The checker climbs every stage that synthesis lists in ``ladder.txt``, and the guide line of
``hints.lec``, where ``sums.v`` had been put, was searched only after the ladder had failed, so
``sums.v`` never reached the failing step. In verbose logs the open points always came from the
step from ``filled.v`` to ``merged.v``. In ``filled.v`` each constant product of the diplexer's
three band sums is a small sum of its own, and ``merged.v`` joins them into one heap a band with
differences shared across taps. The search split that step by the small sums, proved
``rx_sum_q[12]`` to ``[22]`` within its time box and left ``[23]`` and ``[24]`` to a case split
that one thread did not finish in about 120 s. Whether it went that way hung on the time each step
was given: the same job with a 900 s budget kept the whole word open, proved it at once and passed
in 117 s. From ``words.v``, where the products are still whole, the step to ``merged.v`` proves as
one sum in about 30 s.

``make equiv-synth`` now drops ``filled.v`` from its copy of the ladder and runs on one thread
with the 300 s budget (commit 68fd3a4). The reference, the netlist (md5 e6a525c5...), the compare
points and the other job keys are unchanged. Before the change the failure came back twice on one
thread and once on four. After it, five runs in a row, each with ``build/eq`` removed first and
beside a layout run (load 3.5 to 4.6):

.. list-table:: ``make equiv-synth`` on release 1.0's netlist, one thread, 300 s budget
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - 1
     - 74.5 s
     - proved
   * - 2
     - 74.0 s
     - proved
   * - 3
     - 81.1 s
     - proved
   * - 4
     - 74.5 s
     - proved
   * - 5
     - 69.0 s
     - proved

Five more after a fresh synthesis proved in 71.8 to 78.2 s, three side by side in about 74 s
each, and a 120 s budget in 76 s. With a 20 s budget the proof gave no answer and make exited 2,
so a search that does not end still fails. Revision C's stages have the same ladder, and
``make revc-equiv-synth`` proved in 80 s and 71 s on one thread. The fix steers a heuristic
search: a synthesis that shapes its stages otherwise could bring the split back, and it would
show as a failed proof. ``make eco-equiv-bad`` uses the shared job keys, which are unchanged, and
was not run again for this change.

Setup margin for the fill
-------------------------

The ECO repairs setup at the slow corner in the functional mode to a margin, 0.08 ns, chosen for
release 1.0's fill, which cost its paths up to 53 ps (run 011). Revision C's fill cost its worst path
0.141 ns (run 024). The margin is now a setting of each level
(``ECO_SETUP_MARGIN``), 0.08 ns for releases 1.0 and 1.1 as before and 0.25 ns for revision C,
which is the 0.141 ns that the fill cost and the 0.10 ns setup goal. Nothing else changed.

Revision C's layout was built again from its synthesis to its filled GDS in ``build/revc`` at
commit c376817 (``make revc-route``, then ``make revc-finish``). The slow functional round read::

   eco slow func before setup wns -0.134 tns -0.134
   eco slow func setup margin 0.25 ns
   [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco slow func after setup wns 0.202 tns 0.000
   eco slow func after hold wns 0.278 tns 0.000

The path that stays under the margin is ``alarm_n``, an output whose slack is set by its pad and
its output delay, and which no resizing in the core moves. ``make revc-check-fill-timing`` on the
new layout then passed::

   mode   corner    setup   filled   change     hold   filled   change
   func   slow     +0.202   +0.178   -0.024   +0.278   +0.256   -0.022
   func   fast     +2.696   +2.671   -0.025   +0.101   +0.101   +0.000
   shift  slow    +10.789  +10.706   -0.083   +0.278   +0.256   -0.022
   shift  fast    +13.201  +13.172   -0.029   +0.101   +0.101   +0.000
   bist   slow     +0.202   +0.178   -0.024   +0.278   +0.256   -0.022
   bist   fast     +2.696   +2.671   -0.025   +0.101   +0.101   +0.000
   capacitance: 46191 nets, 395.57 pF without the fill, 420.57 pF with it; 44715 nets gain
   PASS fill_timing: worst setup +0.178 ns (bist slow), worst hold +0.101 ns (bist fast) with the fill, 0 faults

The worst path with the fill is now ``rx_sum_q[24]`` of the diplexer, at +0.345 ns without the
fill and +0.178 ns with it. ``signoff run --only slack,clocks,electrical`` on the new final DEF
passed all three, with setup +0.2017 ns and hold +0.0463 ns, as in run 024.

The trial ECO on a gated spare flop ran again on this routed database and gave the figures of
attempt D::

   trial cluster 24: spare_24_clock_gate/GATE moved from spare_24_low to spare_24_high
   trial tree: 1108 cells, 5645 sinks, 51224 placed cells but fill
   trial arrival spare_24_flop_0/CLK 2.240 ns
   trial clock: 4907 sinks, insertion 2.028 to 2.543 ns, skew 0.515 ns
   trial router markers: 0
   spare_gate_trial: 0 faults

Sign-off of all three levels, run 025
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit c376817 with an empty
``build/``, 17:13 to 19:30 UTC (2 h 17 min, CI and the equivalence work beside it), ended with exit
0 and these lines::

   jaufen_ifm: SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks pass
   jaufen_ifm_eco1: SIGNOFF OPEN jaufen_ifm_eco1 (not signed off): 27 passed; open: equiv, routing, goals; not applicable: rebuilt, levels, faults, record; own checks pass
   jaufen_ifm_revc: SIGNOFF OPEN jaufen_ifm_revc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks pass

Release 1.0's final DEF (md5 26f36fb8...) and revision B's (f9c8b580...) are byte for byte those of
runs 019 and 024, with the same figures and verdicts. Revision C's final DEF (md5 1dba7a27...) is
the one built at the same commit in ``build/revc`` above. Its command passed every check but the
bond-pad ``routing`` row, and all 12 of its own checks passed::

   PASS  check-clock            insertion 2.054 to 2.567 ns, skew 0.512 ns
   PASS  check-utilization      51.95% at freeze definition, 54.28% routed
   PASS  check-decap            decap 6.44% of standard-cell area
   PASS  check-spares           1155 spares, 2.46%, farthest core point 226.9 um
   PASS  check-signal-layers    761349 wire segments of 46192 signal nets, all on Metal1 to Metal5
   PASS  check-ir               VDD 0.294%, VSS 0.246% at 1.25 times the workload
   PASS  check-fill-timing      worst setup +0.178 ns (bist slow), worst hold +0.101 ns (bist fast) with the fill, 0 faults
   PASS  check-current-density  current_density: 0 faults
   PASS  check-reset-x          3 of 3 designs known after reset
   PASS  check-scan             5207 scan flops on 8 chains, shifted
   PASS  check-floorplan        0 faults, synthesis at 51.95%
   PASS  equiv                  RTL to synthesis and synthesis to placement, both proved

.. list-table:: Revision C, run 024 and run 025
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run 024
     - Run 025
   * - ``power_mw`` on the window
     - at most 140.0 mW
     - 133.07 mW
     - 133.07 mW (pads 93.69 mW)
   * - core, ``power_mw - pad_power_mw``
     - at most 42.0 mW
     - 39.38 mW
     - 39.37 mW
   * - setup slack, sign-off
     - at least 0.10 ns
     - +0.202 ns
     - +0.202 ns (``alarm_n``, func and bist, slow)
   * - hold slack, sign-off
     - at least 0
     - +0.046 ns
     - +0.046 ns (func and bist, fast)
   * - filled-database timing, setup and hold
     - at least 0
     - -0.024 ns, +0.101 ns
     - +0.178 ns, +0.101 ns
   * - standard-cell area
     -
     - 744,686 um2
     - 744,750 um2
   * - worst current against its limit at 1.25x
     - 1
     - 0.476
     - 0.476 (Metal1 cell pins)

Every other figure of run 024 above stands unchanged in run 025, but the signal-layer count
(760,991 segments in run 024). ``make revc-power-groups`` on run
025's sign-off folder gave the table of run 024 to the digits shown, but the core at 39.37 mW.
Revision C's first equivalence proof ran with the recipe of c376817 (eight threads, ``sums.v`` in
the ladder) and proved in 47 s; the recipe that replaced it proved revision C's netlist in 80 s and
71 s on one thread, outside this run.

