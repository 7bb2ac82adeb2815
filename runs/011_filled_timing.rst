Timing on the filled database
=============================

The requirements ask that timing still close on the filled database. Until now the fill lived
only in the GDS and no timing saw it. This record covers the method, its correlation with
sign-off, the first result on the run 010 layout, and two layout passes (tree, routing, ECO and
finish rerun from the placement of run 007) that brought it to a pass. The layout of the second
pass is the one that commit 746b289 builds.

Method
------

``make check-fill-timing`` (``flow/fill_timing.tcl``, ``scripts/fill_shapes.py``,
``scripts/fill_timing_summary.py``):

- The GDS holds two kinds of metal fill. The router's density fill (284,225 shapes on Metal2 to
  TopMetal2) is already in the routed database as fill shapes. Our own fill (433,413 boxes on
  Metal1 to Metal4, ``flow/fill_layers.py``) exists only in the GDS top cell. The script reads the
  own fill from the GDS and adds it to a copy of the database as fill shapes. It checks that the
  GDS holds exactly as many density fill shapes per layer as the database does, and fails
  otherwise.
- The router's extraction is run twice, with every fill shape and with none, and each mode is
  timed at the slow and fast corners from each extraction, one session apiece, with the mode's
  SDC (5% derates, 0.3 ns setup and 50 ps hold uncertainty).
- Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off
  extraction does with the same rules. The nets of the chip's ports are left out, as everywhere
  in the flow's timing (``flow/wire_parasitics.tcl``).
- The check fails on any negative slack with the fill, on a session that did not finish, and when
  the extraction shows no capacitance added by the fill.

The extraction sees the fill. On the run 010 layout:

.. list-table::
   :header-rows: 1

   * - Net
     - Without fill (fF)
     - With fill (fF)
   * - all 47,560 nets
     - 399,680
     - 424,330
   * - ``_00483_``
     - 316.93
     - 362.20
   * - ``_00613_``
     - 313.67
     - 355.27
   * - ``_01012_``
     - 262.10
     - 301.00

The router's density fill alone adds 3.9% (probe in ``build/ft_dev``: 401.2 pF without, 416.7 pF
with). The sign-off command's extraction of the same database gave byte-equal capacitance with and
without the fill shapes (375.07 pF both times, same rules and binary that its parasitics step
runs), so sign-off's timing does not see the fill.

Not included: the Activ and GatPoly fill (the extraction rules have no front-end layers), and
any model of floating metal; how the extraction counts coupling to a fill shape was not examined.
The figure is the router's extraction, not sign-off's.

Correlation with sign-off
-------------------------

On the run 010 database, the first version read standard cells from the kit's Liberty copy, as
the ECO did. It gave -0.286 ns setup in func at the slow corner, where sign-off had +0.023 ns.
The path (``u_diplexer.folded_q[15][2]`` to ``tlm_sum_q[24]``) was the same, but every cell was
3 to 7% slower. The kit's copy (revision 0.1.4) gives input capacitance as a range, and the
timer's late paths take its upper end. The platform's copy (revision 0.1.3), which the flow's
stages and sign-off read, has single values. With the platform's copy:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func, slow
     - +0.030
     - +0.023
     - +0.295
     - +0.284
   * - func, fast
     - +2.747
     - +2.765
     - +0.063
     - +0.049
   * - shift, slow
     - +10.498
     - +10.581
     - +0.332
     - +0.362
   * - shift, fast
     - +13.055
     - +13.172
     - +0.123
     - +0.110

Every figure that matters lies within 30 ps of sign-off's. The shift setup figures differ by up
to 117 ps at more than 10 ns of slack. The ECO, the final stage report and the clock check now
read the platform's copy and scale capacitance by corner too (commit 746b289). The final stage
report before that ran its extraction without reading it back, so it had timed without wires.

First result, run 010 layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup without fill
     - With fill
     - Hold without fill
     - With fill
   * - func, bist slow
     - +0.030
     - **-0.023**
     - +0.295
     - +0.322
   * - func, bist fast
     - +2.747
     - +2.746
     - +0.063
     - +0.084
   * - shift slow
     - +10.498
     - +10.464
     - +0.332
     - +0.322
   * - shift fast
     - +13.055
     - +13.044
     - +0.123
     - +0.121

The fill cost setup paths up to 53 ps. The miss was the release of ``rst_n`` into
``u_spi_slave.out_q[*]`` (recovery, 15 endpoints, TNS -0.292 ns). Its path carried 2.1 ns of hold
delay cells (``hold8065`` and four more) on the trunk from the pad. The ECO's shift-mode hold
repair had put them there, since the bound that keeps the functional room of ``rst_n`` during that
repair covered the reset synchronizers but not the SPI domain, which ``rst_n`` clears directly.

Pass 1
------

Changes: the SPI domain's reset pins join the bound; the ECO reads the platform's Liberty and
scales capacitance by corner; the ECO's setup repair keeps 0.08 ns of margin for the fill that
follows it.

The ECO's last round found func setup at -0.632 ns, and with the fill -0.803 ns. The path ran from
``adc_data[1]`` to the scan input of ``u_mtx_fifo.g_entry[5].word[2]``, which func times under
its 10 ns crossing bound. The slow shift round had put a ``sg13g2_buf_1`` on the pad's output
(1.3 ns slew into 0.25 pF) and 3.5 ns of delay cells behind it, to mend shift hold at the chain
head. The rounds ran setup first (slow func) and hold after, so nothing repaired the setup that
the hold rounds spent. The UART input to its synchronizer (-0.05 ns) had the same cause.

Pass 2
------

Changes: the scan-mode bound also covers the ADC, modem transmit and UART inputs (15 ns against
the scan modes' 10 ns input delay, the same room of about 5 ns that func leaves inside the chip);
the ECO runs its hold rounds first and slow func last (slow shift, fast shift, fast func, slow
func, slow sram).

ECO rounds, extracted wires without fill:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
   * - slow shift
     - hold -1.696
     - hold +0.271
   * - fast shift
     - hold +0.086
     - hold +0.108
   * - fast func
     - hold -0.123
     - hold +0.108
   * - slow func
     - setup -0.064
     - setup +0.129, hold +0.281
   * - slow sram
     - setup +0.129
     - setup +0.129

Filled-database timing (``make check-fill-timing``, PASS):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup without fill
     - With fill
     - Hold without fill
     - With fill
   * - func, bist slow
     - +0.129
     - +0.029
     - +0.281
     - +0.314
   * - func, bist fast
     - +2.743
     - +2.742
     - +0.060
     - +0.071
   * - shift slow
     - +10.497
     - +10.460
     - +0.326
     - +0.315
   * - shift fast
     - +13.055
     - +13.043
     - +0.108
     - +0.111

The worst path with the fill is ``u_diplexer.folded_q[15][1]`` to ``tlm_sum_q[24]`` (+0.029 ns),
which the fill slows by 100 ps, more than the 53 ps of the first layout. The margin that remains
is thin. The self-test mode equals func at every figure, since the two differ only in
``A_BIST_EN``.

Bad input
---------

``make check-fill-timing-bad`` runs the same check with the sample clock 0.5 ns shorter in func
and bist. On the pass 2 layout it failed as it must (setup -0.471 ns in func and bist at the slow
corner with the fill).

Sign-off on the pass 2 layout
-----------------------------

A whole sign-off run on the pass 2 layout (committed bench of 43a09fc, locked limits with the die
goal) passed 28 checks; ``routing`` stayed open on its pending row, and ``record`` failed on one
figure, 2,212 endpoints under exceptions against the 2,208 recorded by run 010, which the new
layout moves. DRC (density deck included), LVS, IR, clocks and electrical passed. Slack, sign-off
against the flow's own extraction without fill:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off setup
     - Flow setup
     - Sign-off hold
     - Flow hold
   * - func, slow
     - +0.201 (``uart_tx`` output); +0.258 register to register
     - +0.129 (``tlm_sum_q[24]``)
     - +0.276
     - +0.281
   * - func, fast
     - +2.757
     - +2.743
     - +0.052
     - +0.060
   * - shift, slow
     - +10.588
     - +10.497
     - +0.329
     - +0.326
   * - shift, fast
     - +13.174
     - +13.055
     - +0.093
     - +0.108

On this layout the flow reads the diplexer path 130 ps worse than sign-off (+0.129 against
+0.258), so its worst setup figure lies 72 ps under sign-off's, outside the 50 ps we aim for, on
the safe side. The launch and capture clocks agree within 60 ps; the data path is 70 ps longer.
The router's extraction gives more capacitance than sign-off's with the same rules: over the
36,715 nets that both extractions load with more than 1 fF, 2.8% more in all and 5.8% more at the
median net (10th to 90th percentile: 1.00 to 1.18 times). We keep the router's extraction for the
filled-database timing, since sign-off's does not see fill at all, and read its figures as the
more pessimistic of the two. Hold agrees within 15 ps.
