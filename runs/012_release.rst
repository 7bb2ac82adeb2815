Release run
===========

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from a clean checkout of commit
f8d8e25, with ``build/`` an empty folder, on 8 layout threads. It rebuilt synthesis, floorplan,
placement, tree, routing, ECO, fill and GDS, ran the whole sign-off command in every mode at every
corner, then every own check, and wrote the hand-off views.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - synthesis to filled GDS
     - 05:34
     - 05:43
   * - sign-off command
     - 05:43
     - 07:11
   * - own checks and summary
     - 07:11
     - 07:13
   * - hand-off
     - 07:13
     - 07:15

The final DEF is byte-equal to the one of pass 2 in run 011 (md5 26f36fb8...), so the layout
repeats exactly at a fixed thread count.

Sign-off
--------

``SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen,
rebuilt, levels, faults, record``. The run wrote ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 63 of 63; worst setup +0.201 ns (``uart_tx`` output, func, slow), register to register
       +0.258 ns (``u_diplexer`` to ``tlm_sum_q[24]``); worst hold +0.052 ns (tilt table data pin,
       func, fast)
   * - clocks
     - 27 of 27; clock-pin slew 55 ps at the typical corner; port skew within its bars
   * - electrical, sdc, constrained, exceptions, crossings
     - 28, 34, 26, 3 and 18 items, all pass
   * - drc
     - 591 rules of the main, well and density decks, 0 markers (extra rules left out, below)
   * - lvs
     - 25 of 25, with the fill
   * - ir
     - VDD 0.194%, VSS 0.176% against 1.6%
   * - power
     - 54.43 mW on the workload
   * - bench, gatesim
     - 13 and 16 items; eight runs, ``bist_faults`` among them, pass on the RTL and on the
       synthesized and final netlists from all four start states
   * - coverage, mutants
     - lines 98.89%, branches 97.18%; mutants 28 of 30, 19 of 20 in control
   * - goals
     - 3 of 3, the die of 6,890,625 um2 among them
   * - routing
     - open on its pending row: the 64 bond-pad ports on TopMetal2 count as signal nets above
       Metal5 (unchanged with sign-off 1.6d)

Own checks
----------

In the run itself ten own checks passed and ``check-current-density`` failed, so ``make signoff``
ended with exit 2. The check could not place 12,990 segments of sign-off's current files on any
supply shape (first: Metal2, from the west VDD bond pad into its I/O cell). The script had been
tried only on an older sign-off folder. Three faults of the script were behind it: the west pads
are placed mirrored (FW), and the script had FE and FW swapped, so it drew their supply bars on
the wrong side; the pad cells' supply pins were not read at all; and the short Metal2 to Metal4
pieces of the via stacks between rails and straps lie in no special wire. Commit 95f7089 fixes
the first two and judges metal that no shape holds at the layer's minimum width, which can only
overstate its density.

The own checks were then run again on the same build, at commit 95f7089
(``make signoff SIGNOFF_REUSE=1``, which builds nothing and skips the command):

.. code-block:: text

   own checks: 11 passed, 0 failed, 0 of them not pending; logs in build/signoff_checks
   PASS  check-clock            insertion 2.653 to 3.014 ns, skew 0.361 ns
   PASS  check-utilization      52.03% at freeze definition, 54.53% routed
   PASS  check-decap            decap 6.45% of standard-cell area
   PASS  check-spares           1078 spares, 2.26%, farthest core point 227.4 um
   PASS  check-signal-layers    772969 wire segments of 46916 signal nets, all on Metal1 to Metal5
   PASS  check-ir               VDD 0.242%, VSS 0.219% at 1.25 times the workload
   PASS  check-fill-timing      worst setup +0.029 ns (bist slow), worst hold +0.071 ns (bist fast) with the fill, 0 faults
   PASS  check-current-density  current_density: 0 faults
   PASS  check-reset-x          3 of 3 designs known after reset
   PASS  check-scan             5206 scan flops on 8 chains, shifted
   PASS  check-floorplan        0 faults, synthesis at 52.03%
   SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; ...

The other ten checks gave the same figures as in the run itself. Current density at 1.25 times
the workload, worst of each kind:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst ratio to the limit
   * - Metal1 rails, cell pins
     - 0.204, 0.356
   * - Via1 to Via4
     - 0.011
   * - Metal3 pad bars, Metal4, Metal5 straps
     - 0.013, 0.013, 0.070
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0.026, 0.022, 0.012, 0.018
   * - metal in no shape, at minimum width
     - 0.075 at most (TopMetal1)

Filled-database timing
----------------------

.. code-block:: text

   mode   corner    setup   filled   change     hold   filled   change  sign-off setup     hold
   func   slow     +0.129   +0.029   -0.100   +0.281   +0.314   +0.033          +0.201   +0.276
   func   fast     +2.743   +2.742   -0.001   +0.060   +0.071   +0.011          +2.757   +0.052
   shift  slow    +10.497  +10.460   -0.037   +0.326   +0.315   -0.011         +10.588   +0.329
   shift  fast    +13.055  +13.043   -0.012   +0.108   +0.111   +0.003         +13.174   +0.093
   bist   slow     +0.129   +0.029   -0.100   +0.281   +0.314   +0.033          +0.201   +0.276
   bist   fast     +2.743   +2.742   -0.001   +0.060   +0.071   +0.011          +2.757   +0.052

The flow's figures without the fill lie within 15 ps of sign-off's in hold and up to 72 ps under
them in setup (run 011 gives the cause, the router's extraction). The fill costs 100 ps on the
worst setup path and leaves +0.029 ns.

Hand-off
--------

``make handoff``: all 13 views and every report (pin list, spare list and map, IR reports and
maps, the six timing reports and summary of the filled database, manifest of 26 views), no
failure. Excerpts are in ``doc/handoff_excerpts``.

Extra design rules
------------------

``make drc-extra`` (the drc check alone with ``[decks] extra_rules = true``) started on this run's
GDS at 05:43 beside the sign-off run. See the README for its state at the time of writing; a run
of the same deck on the run 010 GDS had started at 03:49.
