Revision B: the metal-only change on the release database
=========================================================

The commits that this record names (6120181, f238fbc) were made on a machine that was shut down
before they landed, and are lost; their content landed again, with the later changes of that
session, as commits 670e479 to 373ebd8.

Revision B adds LOG_FREEZE (CTRL bit 7, ``doc/interface.rst``) to release 1.0 as a metal-only
change on its spare cells. The stage was built and run on the release 1.0 database of this
machine (final DEF md5 26f36fb8..., as in runs 011 to 014), then signed off with
``signoff run signoff/jaufen_ifm_eco1.toml -j 8 --record`` and ``make signoff-eco
SIGNOFF_REUSE=1`` for the own checks, on 8 threads. The layout steps and the configuration are those
of commit 6120181; the own checks' make rules came in f238fbc. The testbench patch was not yet in ``eco/``
for this sign-off, so its bench items ran release 1.0's eight runs on the patched RTL.

LOG_EN's flop and the choice of spares
--------------------------------------

``scripts/netlist_cone.py`` on the release netlist:

.. code-block:: text

   REGISTER sg13g2_sdfrbpq_1 \u_core.u_host_regs.log_en$_DFFE_PN0P_ (CLK=clknet_leaf_31__00491_, D=_34689_, Q=..., RESET_B=net3722, ...)
   clock path:
     ... _00491_ <- sg13g2_slgcp_1 \u_core.u_host_regs.u_config_gate.u_cell (CLK=..., GATE=_02156_, GCLK=_00491_, SCE=net1483)
   next state (D):
     _34689_ <- sg13g2_inv_1 _68841_ (A=_34688_)
       _34688_ <- sg13g2_a22oi_1 _68840_ (A1=net4172, A2=\u_core.u_host_regs.log_en, B1=net824, B2=_23105_)
   loads of Q (\u_core.u_host_regs.log_en):
     B of sg13g2_nand2_1 _37413_ (A=net516, ...)              the logger's sampling strobe
     A2 of sg13g2_a22oi_1 _56755_ (A1=_22222_, B1=...busy, ...) read data bit 3
     A2 of sg13g2_a22oi_1 _68840_                              its own next state
     SCD of ...agc_slope[4]$_DFFE_PN1P_                        the scan chain

The flop sits behind the configuration clock gate, whose enable is the register-write strobe (or
reset), and its next state is a mux on the CTRL address decode between its own output and write
data bit 3. Every other flop behind that gate loads the held write data whenever its address
matches and the gate is open, so the enable cannot be widened, and a clear at the flop's input
would wait for the next write (review row B10). The hold therefore masks LOG_EN where it is read:

- at the logger, the NAND ``_37413_`` takes ``LOG_EN and not hold`` in place of LOG_EN;
- at read data bit 3, LOG_EN's wire to ``_56755_`` runs on Metal4 and Via3, so the mask goes on
  the cell's select instead (``_56755_/A1`` takes the CTRL read select ``_22222_`` and not hold),
  which gives the same product without touching that wire;
- read data bit 7 is ``rdata[7]``'s old next state OR (``_22222_`` and LOG_FREEZE and not
  test_mode); the CTRL write strobe is the existing net ``_23107_`` beside the self-test start.

``flow/eco_revb_connect.tcl`` scores every spare cluster by the distance from its centre to the
nearest pin of each net it must reach, and takes cluster 24 at (1317.0, 1315.2) um, 1,562.8 um
summed over ten nets, with ``_01453_`` as the copy of ``test_mode``. It uses 12 of its 16 cells:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_24_flop_0``
     - LOG_FREEZE, reset on ``net3722`` (LOG_EN's own reset net), clock unchanged
   * - ``spare_24_mux_0``
     - next state: write data bit 7 on the CTRL write strobe
   * - ``spare_24_mux_1``
     - LOG_FREEZE forced to 0 in test mode (A1 stays tied low)
   * - ``spare_24_nand_0``, ``spare_24_nor_0``
     - hold = next state and STATUS bit 9 and not test_mode
   * - ``spare_24_inv_0``, ``spare_24_nor_1``
     - LOG_EN masked for the logger
   * - ``spare_24_nand_3`` (as an inverter), ``spare_24_nor_2``
     - CTRL read select masked for read data bit 3
   * - ``spare_24_nand_1``, ``spare_24_inv_1``, ``spare_24_nand_2``
     - read data bit 7

No cell is added, removed, moved or resized. In test mode the hold and the read-back are 0, so every
scan flop's next state is release 1.0's. No ATPG was run. By the plan's rule, 42 stuck-at faults
count as untested: both values on each pin of the flop, ``mux_0``, ``nand_0``, ``nor_0`` and
``mux_1`` (34), and on the hold and read-back inputs of ``nor_1``, ``nor_2`` and ``nand_1`` (8).

Routing and fill
----------------

The change touches 23 nets: 12 new ones, and 11 of release 1.0, of which

- two only gain a pin and have wires above Metal3 (``u_core.u_spi_slave.req_wdata[7]``,
  ``_01453_``): their wires stay, and a branch joins the new pin to the old pin nearest to it;
- LOG_EN loses the logger's pin: ``scripts/eco_wires.py`` cuts back its branch (6 segments on
  Metal1 to Metal3, Via1 and Via2) up to the junction, and gives it a branch to ``inv_0``;
- eight lie wholly on Metal1 to Metal3 and are routed again whole (``_22222_``, ``_22818_``,
  ``_23107_``, ``net3722``, ``net6364``, ``u_core.u_host_regs.sticky_mid_q[5]``, and the cluster's
  tie nets).

The changed nets are routed in a scratch design read from the DEF, in which every other net's wires
are fixed special wires, on Metal1 to Metal3 only; only their new wires are spliced into the
release's DEF. 24 of the DEF's fill rectangles and 251 of the release's own GDS fill boxes (Metal1 3,
Metal2 148, Metal3 100) lie within 1 um of a new wire and were dropped; all other fill is release
1.0's, shape for shape.

.. code-block:: text

   compare_layers: read both files in 32 s
   layer Metal1.drawing 8/0: shapes only in release 40, only in revision B 55
   layer Metal1.filler 8/22: shapes only in release 3, only in revision B 0
   layer Metal2.drawing 10/0: shapes only in release 115, only in revision B 301
   layer Metal2.filler 10/22: shapes only in release 158, only in revision B 0
   layer Via1.drawing 19/0: shapes only in release 19, only in revision B 33
   layer Via2.drawing 29/0: shapes only in release 32, only in revision B 101
   layer Metal3.drawing 30/0: shapes only in release 58, only in revision B 204
   layer Metal3.filler 30/22: shapes only in release 115, only in revision B 0
   changed masks: Metal1 Metal2 Via1 Via2 Metal3
   PASS compare_layers: 57 layers compared, 5 masks changed, all planned (Metal1 Metal2 Via1 Via2 Metal3), in 56 s

Failed attempts
---------------

- The release flow's own way, incremental global and detailed routing in the whole database with
  the routing layers held to Metal1 to Metal3, routed every net with wire above Metal3 again: 58,669
  violations after the first pass. It was stopped, and the scratch design replaced it.
- First scratch pass: the change list lost the escaped names of two nets, which were then held as
  fixed, so nothing routed them; the splice stopped ("the router drew nothing").
- Second pass, 12 router violations on the spliced layout: a short at ``spare_24_flop_0/D`` with
  ``net6364``, the spare flops' buffered tie net, which the hand-written change list had missed;
  cut shorts and spacing where new branches landed beside old vias on the pins chosen to join
  ``sticky_mid_q[5]`` and ``net3722``; and spacing at ``_56755_/A2``. The change list is now made
  from every pin that moves, and nets wholly on Metal1 to Metal3 are routed again whole.
- Third pass, one violation: LOG_EN's new landing on ``_56755_/A2`` came within 0.13 um of
  ``_22384_``'s Metal1, so that pin is not taken as the join. The fourth pass had none
  (``detailed_route -check_only`` on the spliced DEF).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 014a)
     - Revision B (this run)
   * - Setup, worst (func slow)
     - +0.201 ns
     - +0.201 ns
   * - Hold, worst (fast)
     - +0.052 ns
     - +0.052 ns
   * - With the fill (own check)
     - +0.029 setup, +0.071 hold
     - +0.029 setup, +0.071 hold
   * - Power on the workload
     - 54.43 mW
     - 54.43 mW
   * - Static IR at 1.25x, VDD and VSS
     - 0.242%, 0.219%
     - 0.242%, 0.219%
   * - DRC (main, well, density decks)
     - clean
     - clean, 1,099 uncounted Pad.fR markers as before
   * - LVS
     - 25 of 25
     - 25 of 25
   * - Antenna
     - clean
     - clean, with no diode
   * - Unused spares
     - 1,078, 2.26%
     - 1,066, 2.23%, farthest core point 227.4 um
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 24 by the command, 23 by the change's list

Sign-off
--------

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 407 s
   ERROR equiv        5 of 6 items passed, 1161 s
           error registers: 10 of 5215 registers' next states are undecided: u_core.u_pilot_lo.i_product_q[10], ...
   PASS  rtl          7 of 7 items passed, 2598 s
   FAIL  bench        12 of 13 items passed, 1387 s
           fail run/test=spi: ... CTRL fields: read 0x0001 gave 0x00ff, expected 0x007f under mask 0xffff
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 24 (at most 23)
   SIGNOFF FAIL jaufen_ifm_eco1 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, equiv, routing, goals
   own checks: 13 passed, 0 failed, 0 of them not pending; logs in build/signoff_checks_eco1

- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on release 1.0's run ``spi``, which
  writes 0x00FF to CTRL and expects bit 7 to read 0. It is the run that the plan lists for
  change; ``eco/tb.patch`` changes it and adds revision B's runs.
- ``equiv`` left the pilot detector's ten product registers undecided. The synthesis of the patched
  RTL built that multiplier differently from release 1.0's, and the command's proof gives up on
  them; a copy of the configuration at patience 6 gave the same. ``make eco-equiv`` proves the
  routed netlist equal to the synthesized patched RTL (settled mode, scan_en at 0, exit 0), and the
  command's ``rtl`` check passed on the same netlist, so the row is a ``tool:`` row in
  ``signoff/pending``. ``make eco-equiv-bad`` shows the proof failing on a copy whose test-mode
  inputs are tied low (exit 2, no register relation found).
- ``routing`` failed on the bond pads alone, as at the release level (``tool:`` row).
- ``goals``: the command counts 24 rerouted nets, the change's list 23. The start and final DEF and
  netlists that the command itself writes for its frozen check differ in exactly those 23 nets, so
  the 24th is not identified; it stays a pending row against the prediction of 23.

The ``layers`` entry of the frozen table holds the masks it names: a copy of the configuration with
Metal2 added to it failed ``frozen`` on ``layer/Metal2`` ("24 changes: _01453_ (Via1_XY new at
1130.88 1317.54), ...") and passed every other layer with 0 changes.

The start checksum (``make check-start``) passed on the release build in 13 s; ``make
check-start-bad`` stopped on a DEF with one component moved by 1 nm and on a GDS with one Metal2
wire moved. The capture simulation passed in 8 seeds on revision B's netlist and failed on a copy of
it with the two test-mode inputs tied low (``make check-capture-bad``).
