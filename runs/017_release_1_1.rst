Release 1.1: both levels from one clean make signoff
====================================================

Three runs of ``make signoff SIGNOFF_ARGS=--record``, each from a clean checkout with an empty
``build/`` (a link to a new folder under ``/var/cache``), on a new machine, with 8 layout threads:

- **017** at commit 13388b0, started at 22:47 UTC: the commits of runs 015 and 016, landed again.
- **018** at commit 1d4f4e9, started at 23:37 UTC, while 017 was in revision B's command: 017's
  commit with the own check of the rerouted nets (``make check-rerouted``), the ECO scripts' shared
  view reads, and the tool README.
- **019** at commit 4ab84ff, started at 01:10 UTC: 018's commit with ``make eco-equiv``, the proof
  that stands in for revision B's ``equiv`` row, among revision B's own checks, which it was not in
  017 and 018. Release 1.1 is declared from this run. CI and the equivalence searches below ran
  beside it.

All three ran to the end with exit 0 and printed one verdict line for each level. Release 1.0's
final DEF was byte for byte run 014a's in each (md5 26f36fb8...), and its GDS matched every layer
checksum of ``eco/release_1.0.sums`` (``make check-start``); the GDS files' own bytes differ between
the runs and were not compared further. The release's command took 40 minutes in 017, with CI
beside it for its first quarter hour, 33 in 018 and 46 in 019, against 76 in run 016a. Run 019 is
the one that the README names; 017 and 018 gave the same layouts, figures and verdicts, less the
own checks that they did not yet have (``check-rerouted`` in 017, ``eco-equiv`` in both).

.. list-table::
   :header-rows: 1

   * - Step
     - 017 end (UTC)
     - 018 end (UTC)
     - 019 end (UTC)
   * - synthesis to release 1.0's filled GDS
     - 22:51
     - 23:41
     - 01:14
   * - release 1.0 sign-off command
     - 23:31
     - 00:14
     - 02:00
   * - release 1.0 own checks
     - 23:32
     - 00:15
     - 02:02
   * - revision B layout, from the start check to the filled GDS, and its synthesis
     - 23:34
     - 00:17
     - 02:03
   * - revision B sign-off command
     - 00:07
     - 00:57
     - 02:53
   * - revision B own checks and the verdicts
     - 00:09
     - 00:59
     - 02:56

The verdicts
------------

Run 018's command output; run 019's is the same but for the seconds, and both end with the same two
verdict lines.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1971 s        (release 1.0's command, last check)
   SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 764 s         (revision B's command)
           error registers: 10 of 5215 registers' next states are undecided: u_core.u_pilot_lo.i_product_q[10], ... and 5 more
   PASS  frozen       15 of 15 items passed, 950 s
   OPEN  routing      5 of 6 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 2402 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 24 (at most 23)
   SIGNOFF OPEN jaufen_ifm_eco1 (not signed off): 27 passed; open: equiv, routing, goals; not applicable: rebuilt, levels, faults, record
   === verdicts
   jaufen_ifm: SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks pass
   jaufen_ifm_eco1: SIGNOFF OPEN jaufen_ifm_eco1 (not signed off): 27 passed; open: equiv, routing, goals; not applicable: rebuilt, levels, faults, record; own checks pass

Release 1.0 signs off as in runs 012 to 016a: 28 checks pass and ``routing`` is open on the bond
pads' TopMetal2 pin shapes (64 nets above Metal5), its ``tool:`` row, retried here with sign-off
1.6d; ``make check-signal-layers`` stands in and passes. The layout is byte for byte that of run
014a (final DEF md5 26f36fb8..., which ``make check-start`` confirmed against
``eco/release_1.0.sums`` before the change), and so are the figures: setup +0.201126 ns
(``uart_tx``, func, slow), hold +0.052123 ns (fast), 54.43 mW, 0 DRC markers, LVS 25 of 25.

Revision B: the change wrote its final DEF byte for byte as in runs 015 and 016 (md5 f9c8b580...)
in both runs, and 27 checks pass. Its three open items are the rows of ``signoff/pending``, each
retried here:

- ``routing``: the same bond pads as at release 1.0, for the same reason and no other.
- ``equiv``: the same 10 registers of 5,215, ``u_core.u_pilot_lo.i_product_q[8]`` to ``[17]``, stay
  undecided, at patience 2. The synthesis of the patched RTL follows the release's build in 132 of
  its 133 operators when it is given the release run's choices (a probe beside run 017: the
  netlist came out byte for byte as without them), so the multiplier's difference arises after the
  operators are built; no other way of holding it to the release's build was tried.
  ``make eco-equiv`` proves revision B's routed netlist equal to the synthesized patched RTL and
  stands in; the command's ``rtl`` check passes on the same netlist.
- ``goals``: ``nets_rerouted`` reads 24 against the 23 that the change predicts. The probe below
  identifies the 24th as the metal fill, so the row became a ``tool:`` row with ``make
  check-rerouted`` standing in.

Figures of revision B, equal in 017, 018 and 019: setup +0.201126 ns, hold +0.052212 ns, 54.43 mW, IR
0.194% at 1x (0.242% and 0.219% at 1.25x by ``make check-ir``), 0 DRC markers, LVS 25 of 25, 0
cells added, removed, resized or moved, coverage 98.90% lines and 97.20% branches, mutants 28 of 30
and 20 of 20, 1,066 unused spares (2.23%). The own checks, 15 of 15 in 019 (14 in 018, without
``eco-equiv``; 13 in 017, without ``check-rerouted`` too):

.. code-block:: text

   own checks: 15 passed, 0 failed, 0 of them not pending; logs in build/signoff_checks_eco1
   PASS  check-clock            insertion 2.653 to 3.014 ns, skew 0.362 ns
   PASS  check-utilization      52.04% at freeze definition, 54.53% routed
   PASS  check-decap            decap 6.45% of standard-cell area
   PASS  check-spares           1066 spares, 2.23%, farthest core point 227.4 um
   PASS  check-signal-layers    773233 wire segments of 46928 signal nets, all on Metal1 to Metal5
   PASS  check-ir               VDD 0.242%, VSS 0.219% at 1.25 times the workload
   PASS  check-fill-timing      worst setup +0.029 ns (bist slow), worst hold +0.071 ns (bist fast) with the fill, 0 faults
   PASS  check-current-density  current_density: 0 faults
   PASS  check-reset-x          3 of 3 designs known after reset
   PASS  check-scan             5206 scan flops on 8 chains, shifted
   PASS  check-floorplan        0 faults, synthesis at 52.03%
   PASS  check-capture          PASS capture: 5206 scan flops capture the same value in both netlists in each of 8 seeds (41648 compared)
   PASS  check-layers           PASS compare_layers: 57 layers compared, 5 masks changed, all planned (Metal1 Metal2 Via1 Via2 Metal3), in 46 s
   PASS  check-rerouted         nets rerouted: 23 of 46928 (at most 23); special nets changed: 0
   PASS  eco-equiv              routed netlist equal to the synthesized patched RTL (settled, scan_en at 0)

The 24th rerouted net
---------------------

The probe ran beside run 017, on the same layouts built in a second build folder (final DEFs
of md5 26f36fb8... and f9c8b580...). The command's frozen check writes the start and final
layouts it compares; their NETS sections
differ in exactly the change's 23 nets, and their SPECIALNETS not at all, but the final DEF's FILLS
section holds 25 fewer shapes (10 on Metal2, 15 on Metal3: the fill taken out beside the new
wires). A copy of revision B's final DEF with the release's FILLS section put back, judged with a
copy of ``signoff/jaufen_ifm_eco1.toml`` that names it (``signoff run ... --only frozen,goals``),
reads ``nets_rerouted`` 23. So the command counts the change of the fill as one rerouted net. The
fill belongs to no net, and the plan redoes it where the new wires need room, so the prediction of
23 stands and the row is the command's. ``scripts/rerouted_nets.py`` (``make check-rerouted``)
counts the nets whose entries differ between the release's final DEF and revision B's, requires
them to be exactly the stage's list and at most the goal's 23, requires every supply net to be
unchanged, and prints the fill's changes by layer; ``make check-rerouted-bad`` saw it fail on a
copy with one wire of an unlisted net (``_00001_``) moved by 1 nm (two faults: that net, and 24
nets) and on a copy cut inside its NETS section.

``make eco-equiv``, the proof that stands in for the ``equiv`` row, was not among the own checks of
017 and 018: it ran on run 018's build after the run, at the same commit, and proved revision B's
routed netlist equal to the synthesized patched RTL (exit 0, 9 s). Commit 4ab84ff adds it to
revision B's own checks, and run 019 ran it with the others.

Hand-off
--------

``make handoff`` on run 018's build, started at 01:02 UTC, and on run 019's, started at 02:59, each
ended with exit 0 in about 2 minutes: release 1.0's views in ``build/handoff`` and revision B's in
``build/handoff_revb``, 13 views each with every report and a manifest naming the run's commit. The
databases are the same in both (sha256 3c3a89f0... for release 1.0, ef354562... for revision B). Revision B's spare list marks the 12 used
cells of cluster 24 and counts 1,066 unused; its map is ``doc/images/revb_spare_map.png`` and its
excerpts are in ``doc/handoff_excerpts/revb`` (from 019; 018's were equal but for the manifest's
commit and times). Run 017's build was not handed off.

CI and the equivalence proof's search
-------------------------------------

CI (``.ci/run``) on a clean checkout of 13388b0, beside run 017, passed all nine steps in 16 minutes
(bench 456 s, revision B's bench 323 s, ``equiv`` 113 s). CI on a clean checkout of 9a663b4, beside
run 019, failed in ``equiv`` after 60 minutes: the first proof of ``make equiv`` (the RTL against
the synthesized netlist) searched twice for its whole 30-minute budget without an answer, with two
compare points of the diplexer's receive sum, ``rx_sum_q[23]`` and ``[24]``, left open by the
search's hint ladder; the other eight steps passed. The same job on the same inputs, copied to a
scratch folder beside run 019, ended in 74 s (proved), 892 s (no answer at a 900-second budget) and
80 s (proved) at 4 threads, and without an answer after 900 s at 1 thread. So each search either
proves within two minutes or does not end, about half the time each, and the outcome is not fixed
by the inputs. Commit 6c1dd21 gives that proof up to eight searches of 5 minutes each instead of
two of 30; only a proof passes, and each unanswered search keeps its report. ``make equiv`` in the
working build then proved both steps in 59 s. The cause inside the search is not known; the README
lists the spread as a weakness. CI on a clean checkout of 6c1dd21, after run 019, passed all nine
steps in 20 minutes (bench 622 s, revision B's bench 437 s, ``equiv`` 57 s: the first search
proved).
