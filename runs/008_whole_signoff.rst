Whole sign-off run on the second layout
=======================================

``signoff run signoff/jaufen_ifm.toml -j 8`` on the layout of run 007 (commit b4f6f84), in a
separate worktree with copies of the synthesized netlist, the final DEF and the GDS, so that the
flow could go on in the main checkout. Every mode was timed at the slow, typical and fast corners.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, design, size, structure, equiv, crossings, antenna, placement, bench, coverage, grid,
       power, parasitics, corners, gatesim, exceptions, sdc, macros, lvs, mutants, rtl
     - pass
     - crossings 18 of 18 with the SPI idle flag; LVS 25 of 25 with the supply pads on the core
       ring's nets
   * - slack
     - open
     - ``irq``, ``alarm_n`` and ``uart_tx`` now meet. Recovery from ``rst_n`` into the reset
       synchronizers misses by 0.638 ns (8 endpoints, func and bist, slow corner), and one
       max-delay path from ``rst_n`` by 0.037 ns
   * - electrical
     - fail
     - ``u_pad_test_mode/p2c`` slew 1.27 ns against the pad's 1.2 ns in every mode
   * - clocks
     - open
     - clock-pin slew 162.7 ps against 150 ps at the typical corner on the 5 flops of the leaf that
       also drives the DAC clock forwarder; insertion and skew meet
   * - ir
     - fail (pending row)
     - VDD 0.19% and VSS 0.18% against 1.6%: the row for the old 2.04% had nothing left under it
   * - constrained
     - fail (pending row)
     - nothing failed any more under the row for the chip-select crossing
   * - routing
     - open
     - the bond pads' TopMetal2 port shapes, as before (a fault of the command)
   * - drc
     - open
     - the density deck, below
   * - record
     - error
     - ``runs/signoff.csv`` had no row; a whole run with ``--record`` writes it
   * - levels, faults
     - not applicable
     - no hardened block; no project fault listed

Causes
------

- Recovery: the ECO's scan-mode hold repair put four ``sg13g2_dlygate4sd3_1`` (2.5 ns at the slow
  corner) on the output of ``u_pad_rst_n``. In scan mode every reset pin follows ``rst_n`` and its
  removal check needs the delay; in the functional mode the same net carries the release into the
  reset synchronizers, which has 4.75 ns after the 5 ns input delay. The functional round ran
  before the scan rounds, so no round saw both.
- ``test_mode`` is held by case analysis in every mode, so no repair ever buffers its net.
- The clock-pin slew sits on the leaf to which the DAC clock forwarder is moved, which then reaches
  out to the forwarder beside its pad from a ``sg13g2_buf_4``.
- While looking into these, the ECO's and the clock check's extraction turned out never to reach
  the timer (see run 009).

Design-rule decks
-----------------

The front, back and well decks found no counted marker; the back deck lists 1,099 ``Pad.fR``
shapes on the pad ring, which it does not count. The seal-ring markers of run 005 are gone.

The density deck finished this time (56 minutes, one core) and missed eight rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - What
     - Markers
   * - AFil.g
     - global Activ density at least 35%
     - 1
   * - GFil.g
     - global GatPoly density at least 15%
     - 1
   * - M1.j, M2.j
     - global Metal1 and Metal2 density at least 35%
     - 1 each
   * - M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h
     - Metal and Metal:filler at least 25% in every 800 um window
     - 2, 20, 1 and 1

The flow's fill covers only Metal2 to TopMetal2, and thinly (Metal2 fill 5.5% of the die). A
KLayout area count of the GDS gave Activ 28.4%, GatPoly 9.7% and Metal1 28.2%. The kit's own
metal filler, tried on a copy (15 minutes, 6 GB), brought Metal1 to 39% and Metal2 to 38% but
leaves Activ and GatPoly; the own fill of commit ad78695 covers all six layers in 3.5 minutes.
