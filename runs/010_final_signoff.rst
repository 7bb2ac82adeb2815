Whole sign-off run with the own fill
====================================

``signoff run signoff/jaufen_ifm.toml -j 10 --record`` at commit 221436b, on the layout of commit
69c6378: the ECO of run 009 with a last ``sram`` round, and the GDS with the own fill of Activ,
GatPoly and Metal1 to Metal4. It ran in a separate worktree with copies of the synthesized
netlist, the final DEF and the GDS. Every mode was timed at the slow, typical and fast corners.

Layout
------

The last ECO round found one weak driver of SRAM inputs over 0.5 ns (the ``sg13g2_buf_1`` on bits
1 and 17 of both tilt tables) and made it a ``sg13g2_buf_4``; those pins went from 0.570 to
0.182 ns in the flow's view. Flow slack after the round: slow setup +0.033, slow hold +0.178 ns.
The fill took 204 s and grew the GDS from 136 MB to 170 MB.

The density table below is a KLayout area count made when the fill was written, on the GDS of run
009's layout with the same script; the final GDS was not counted again, and its density deck passed.

.. list-table:: Fill density (global, worst 800 um window)
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Limits
   * - Activ
     - 28.4% (25.0%)
     - 40.0% (34.0%)
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 9.7%
     - 23.6%
     - at least 15%
   * - Metal1
     - 28.2% (23.6%)
     - 45.9% (40.7%)
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 24.2% (18.8%)
     - 38.1% (30.2%)
     - as Metal1
   * - Metal3
     - 41.6% (23.6%)
     - 50.3% (31.2%)
     - as Metal1
   * - Metal4
     - 43.0% (25.3%)
     - 52.2% (33.8%)
     - as Metal1

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup
     - slow hold
     - typical hold
     - fast hold
   * - func, bist
     - +0.023
     - +0.284
     - +0.124
     - +0.049
   * - shift
     - +10.581
     - +0.362
     - +0.208
     - +0.110

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, bench, antenna, placement, parasitics,
       electrical, slack, corners, gatesim, grid, coverage, exceptions, constrained, clocks, sdc,
       power, macros, ir, mutants, lvs, rtl, drc, goals
     - pass (28)
   * - routing
     - open: the bond-pad ports on TopMetal2, a fault of the command
   * - record
     - 16 figures written to ``runs/signoff.csv``
   * - levels, faults, frozen, rebuilt
     - not applicable

The summary line::

    SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults, record

The worst setup end is the release of ``rst_n`` at ``u_core.u_spi_slave.out_q[5]`` (recovery,
+0.023 ns, func and bist, slow corner): the SPI side takes the pin reset directly, outside the
bound that scan-mode hold repair keeps for the reset synchronizers. The worst hold end is
``u_core.u_tilt_table_0.u_macro/A_DIN[17]`` from ``u_core.u_tilt.host_wdata_q[1]`` (+0.049 ns,
fast corner), on the net whose driver the last ECO round strengthened.

Design-rule decks: front, back and well decks clean, density deck clean (52 minutes on one core);
the back deck lists 1,099 ``Pad.fR`` shapes where bond pads meet their I/O cells, which it does
not count. LVS 25 of 25 with the fill. Power 54.4 mW; IR drop VDD 0.194% and VSS 0.175%.

Own checks on the final DEF and netlist (``build/runlogs/own_checks_010.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock`` (extracted wires)
     - 5,134 sinks, latency 2.588 to 2.904 ns, skew 0.316 ns, 0 faults
   * - ``make check-utilization``
     - 757,966 um2 + 1,211,016 um2 over 3,603,239 um2: 54.64%
   * - ``make check-decap``
     - 48,639 um2, 6.42%
   * - ``make check-spares``
     - 1,078 spares (2.23%), 77 clusters, farthest core point 227.4 um
   * - ``make check-signal-layers``
     - 778,103 segments of 47,560 nets on Metal1 to Metal5
   * - ``make check-reset-x``, ``make check-scan``
     - pass on the synthesized and final netlists
   * - ``make check-floorplan``
     - 0 faults
   * - ``make check-ir`` on this run's report
     - VDD 0.194% (0.242% at 1.25 times the workload), VSS 0.175% (0.219%), 0 faults
   * - ``make handoff``
     - 13 views written from the final database (GDS 170 MB, SPEF 64 MB a corner)

Not checked: the fill's coupling is in no timing (the fill lives only in the GDS); the kit's
extra DRC rules are not run at this size (``[decks] extra_rules = false``), though the fill was
written to meet them.
