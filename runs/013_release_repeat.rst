Release run, repeated
=====================

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from a clean checkout of commit
aa733e3 (the design and flow of 95f7089 with the documents of release 1.0), with ``build/`` an
empty folder, on 8 layout threads, started at 07:29 UTC. It repeats run 012 with the fixed
current-density script, so that one run gives every figure of the release.

.. list-table::
   :header-rows: 1

   * - Step
     - End (UTC)
   * - synthesis to filled GDS
     - 07:39
   * - sign-off command
     - 08:59
   * - own checks and summary (``make signoff`` exit 0)
     - 09:02
   * - hand-off (exit 0)
     - 09:04

The final DEF is byte-equal to that of runs 011 (pass 2) and 012 (md5 26f36fb8...).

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
   SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every figure of sign-off's report equals run 012's, and ``runs/signoff.csv``, rewritten by
``--record``, came out unchanged. The own checks print the same lines as the second pass of run
012. The hand-off wrote all 13 views and every report, with no failure.
