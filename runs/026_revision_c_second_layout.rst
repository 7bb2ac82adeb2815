Revision C's second layout: TLM_RX_EN, the ring, the saved constraints and the hand-off views
=============================================================================================

Release 2.1 is revision C built again from its synthesis with four mends: an RTL patch for
TLM_RX_EN, the core ring on TopMetal2 on every side, the functional constraints loaded again at
the end of the clock-tree hook, and hand-off views built from the signed-off timing's Liberty and
port-net treatment. This record covers a trial build with the flow mends on release 2.0's RTL,
the bench runs that show the RTL fault, and runs 026 to 028, the clean ``make signoff`` runs of
release 2.1. Every build ran at 8 layout threads.

TLM_RX_EN cleared during a frame
--------------------------------

While TLM_RX_EN was 0, ``tlm_rx`` held its bit timer and its deframer's state. A frame cut in its
payload left the deframer inside that frame, so after the re-enable it took the idle line's zeros
and the next frame's header and payload as the rest of the cut one, stored them and set
TLM_RX_FRAME. The patch ``eco/tlm_rx_en_rtl.patch`` clears the timer, the payload flag, the bit and
byte counts and the header shift register while TLM_RX_EN is 0, and the model patch does the same;
the patched copy's cases regenerate unchanged.

The bench run ``telemetry_rx_en`` (``eco/tlm_rx_en_tb.patch``) loops two pairs of frames from the
DAC to the ADC. The first frame of each pair is cut, in its first payload byte and one bit before
the end of its header, and TLM_RX_EN is set again in the framer's idle gap. The sign-off command's
bench on the patched copy, without and with the RTL patch::

   without: FAIL  bench  16 of 17 items passed
     ERROR 49408 ns: TLM_RX_FRAME before the end of the frame after a cut in the first payload byte
     ERROR 60608 ns: inbound byte 0 after a cut in the first payload byte is 0x11 on uart_tx, expected 0x44
     ERROR 60608 ns: inbound byte 1 after a cut in the first payload byte is 0x50 on uart_tx, expected 0x55
     ERROR 60608 ns: inbound byte 2 after a cut in the first payload byte is 0xe5 on uart_tx, expected 0x66
     ERROR 108688 ns: inbound byte 0 after a cut before the last header bit is 0x40 on uart_tx, expected 0xaa
     BENCH FAIL 10 errors in run telemetry_rx_en
   with:    PASS  bench  17 of 17 items passed

The bytes 0x11, 0x50 and 0xE5 are the ones that the fault sent. A build with the fix but without
the header register's clear passed the first pair and failed the second, so the second cut is the
one that covers the header. The bench allows twelve runs, so revision B's ``freeze_unwrapped`` now
runs in one entry with ``freeze_rearm,freeze_write``.

Weaknesses of the run: the header cut's place rests on the loop's latency of about 1.2 bit times,
and the run checks when the write lands, not where the demodulator stands, so a changed latency
could move the cut and leave the header clear untested. No run shows whether the bit timer is
cleared, because the timer takes the preamble's first edge anyway.

Ring, saved constraints and views on release 2.0's RTL
------------------------------------------------------

The flow mends were tried first on release 2.0's netlist (commit 818b541 with the new
``flow/pdn.tcl``, ``flow/pad_straps.tcl`` and ``flow/clock_repair.tcl``). The floorplan check of
commit 5642637 failed on release 2.0's placed DEF::

   core ring: VDD west TopMetal1, VDD north TopMetal2, VDD east TopMetal1, VDD south TopMetal2, ...
   FAULT: the VDD ring is TopMetal1 on the west side, not TopMetal2
   FAULT: the VDD ring is TopMetal1 on the east side, not TopMetal2
   FAULT: the VSS ring is TopMetal1 on the west side, not TopMetal2
   FAULT: the VSS ring is TopMetal1 on the east side, not TopMetal2
   check_floorplan: 4 faults

With the ring on TopMetal2 the check passed, and the pad straps script drew 168 straps at the 84
pads. The router finished with no violation. The sign-off command's ``drc`` alone on the trial's
final GDS passed (591 rules, 0 violations, 68 minutes beside other runs). The decks' only markers
were the 1,021 ``Pad.fR`` ones where the bond pads meet their I/O cells, which the command does not
count, all within 4 um of a bond pad's inner edge and none at a strap.

The saved ``4_cts.sdc`` of the trial has ``clk_sample`` at 10 ns, ``mtx_clk`` and ``spi_sck``, and
``A_BIST_EN`` held at 0. In a session on the trial's floorplan database, the constraints written
after the hook's sequence (func, bist, shift with the scan-mode bounds, then the way back) were
the same 315 lines as those written from ``func.sdc`` alone; the same sequence with
``sta::clear_sta`` in place of the explicit way back left 433 lines, with the scan-mode bounds
still in them. The hook now prints functional slack: +0.184 ns setup and +0.100 ns hold on the
trial.

The hand-off session on the trial's final database wrote a typical-corner SPEF of 46,173 nets,
and the timing-model session reported exactly the 64 port nets without parasitics.

Run 026: a clock leaf one load over
-----------------------------------

Run 026 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 6e04934. The
layout built to its filled GDS, and every check of the command passed but two: ``routing``, the
bond-pad row that ``signoff/pending`` lists, and ``electrical``::

   FAIL  electrical   19 of 28 items passed
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_96__00490_/X 9 (at most 8)

The same pin failed in every mode and corner. The clock-tree hook moves the DAC clock forwarder
onto the leaf of its own data flops with the fewest loads, and in this tree every such leaf
already drove 8 pins::

   [WARNING FLW-0031] every data leaf of ... already has 8 loads
   [INFO FLW-0032] u_core.u_dac_out.u_dac_clk_fwd.u_cell/S joins clknet_leaf_96__00490_, now 9 loads

The trial build on release 2.0's netlist had found a leaf of 6 loads; with the RTL patch the tree
came out with every data leaf full. The hook now moves the register
nearest to another leaf of the same ungated branch with room off a full data leaf first (commit
a281517). On run 026's placed database it moved one canceller flop 8.6 um to
``clknet_leaf_28__00490_``, and the forwarder joined with 8 loads; the functional skew at the slow
corner rose from 0.275 to 0.348 ns.

Run 026 ended after 90 minutes with ``SIGNOFF FAIL`` (27 passed; failed: electrical; open:
routing) and all 12 own checks passed, so ``make signoff`` exited 2. Its figures are not a
release's, but they measured the new grid first: static IR drop of 0.315% on VDD and 0.285% on
VSS at 1.25 times the workload (release 2.0: 0.294% and 0.246%), no current-density fault, LVS 25
of 25 and no DRC violation.

Run 027: the moved register's clock arrival
-------------------------------------------

Run 027 was the same from a clean checkout of commit a281517. The command's checks all passed but
the bond-pad ``routing`` row (``SIGNOFF OPEN``, 28 passed), and ``electrical`` passed 28 of 28.
The hook had moved ``bulk_line[30][9]`` of the canceller to the nearest leaf with room, 8.6 um
from its buffer, and that leaf's buffer was early. The own clock check failed::

   latency: max 2.616 ns, min 2.003 ns, mean 2.240 ns
   skew: 0.614 ns
   FAULT: skew 0.614 ns (u_core.u_leak_canceller.bulk_line[30][9]$_DFF_PN0_/CLK to
          u_core.u_hist_bank_3.dout[28]$_DFF_PN0_/CLK) is over 0.6 ns

The trial ECO on a gated spare flop, on run 027's layout, measured the same: the moved flop was
the earliest sink by 64 ps (1.977 ns, then 2.041 ns), and the skew was 0.607 ns. The hook now picks
the register and the leaf by the clock arrival at the leaf's buffer, nearest to that of the
register's own buffer, among leaves of the same branch with room within 200 um (commit 25777b8).
On run 026's placed database that moved ``bulk_line[3][3]`` 189 um to a leaf whose buffer's arrival
was 1 ps from its own, and the stage's functional skew at the slow corner stayed at 0.275 ns, as
with no move.

Run 027's other figures: 132.84 mW on the window (pads 93.68, core 39.16), setup +0.198 ns
(``uart_tx``, func and bist, slow), hold +0.084 ns, +0.197 and +0.105 ns with the fill, static IR
drop of 0.318% and 0.286% at 1.25 times the workload (0.25% and 0.23% at 1x), current density 0.519
of the limit (Metal1 cell pins), a tree of 1,048 cells and 4.81 mW, 54.32% routed utilization,
decap 6.42%, 1,155 spares with the farthest core point 225.6 um away, and 764,715 wire segments of
46,170 signal nets, all on Metal1 to Metal5.

Run 028: release 2.1
--------------------

Run 028 was the same from a clean checkout of commit 25777b8, 08:58 to 10:29, exit 0. The hook
moved ``bulk_line[3][3]`` 189 um to ``clknet_leaf_237__00490_``, whose buffer's arrival was 1 ps
from its own, and the forwarder joined ``clknet_leaf_244__00490_`` with 8 loads::

   jaufen_ifm_revc: SIGNOFF OPEN jaufen_ifm_revc (not signed off): 28 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; own checks pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 025)
     - Run 027
     - Release 2.1 (run 028)
   * - power on the window, core (mW)
     - 133.07, 39.37
     - 132.84, 39.16
     - 132.82, 39.14
   * - setup, hold (ns)
     - +0.202, +0.046
     - +0.198, +0.084
     - +0.205, +0.077
   * - with the fill (ns)
     - +0.178, +0.101
     - +0.197, +0.105
     - +0.203, +0.099
   * - clock insertion, skew (ns)
     - 2.054 to 2.567, 0.512
     - 2.003 to 2.616, 0.614
     - 2.069 to 2.626, 0.557
   * - tree cells, mW
     - 1,109, 4.88
     - 1,048, 4.81
     - 1,048, 4.82
   * - IR at 1.25x, VDD and VSS (%)
     - 0.294, 0.246
     - 0.318, 0.286
     - 0.316, 0.286
   * - current density (of the limit)
     - 0.476
     - 0.519
     - 0.350
   * - core ring
     - TopMetal1 west and east
     - TopMetal2
     - TopMetal2

The static drop on the new grid is 0.02 to 0.04 points above release 2.0's. Its west and east VSS
straps are TopMetal1 10 um wide where release 2.0's were TopMetal2 13.3 um wide, and the Metal1
rails no longer land on the ring there; no run isolated which of these, or the new feed points,
moved the figure. The current-density figure moved between runs 027 and 028 on the same grid
(0.519 and 0.350, both at a Metal1 cell pin of VSS); its cause was not looked into.

``make handoff`` on run 028's build wrote all 13 views and every report. The typical SPEF holds
46,209 nets, and each model session reported exactly the 64 port nets without parasitics. Final
DEF md5 e9eb65c7b3f0ee3bd60e8cd68e688d8e. The trial ECO on a gated spare flop was not repeated on
this layout.
