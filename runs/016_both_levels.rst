Both levels from a clean checkout
=================================

The commits that this record names (53d28bb, ad9fedf, e953663, 6b22a40, a966eaf) were made on a machine that was shut down
before they landed, and are lost; their content landed again, with the later changes of that
session, as commits 670e479 to 373ebd8.

The run that was to declare release 1.1: ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 53d28bb with an empty ``build/``, 8 layout threads, started at 18:53 UTC. It
built and signed off release 1.0, built revision B's layout, and stopped at revision B's synthesis.

.. list-table::
   :header-rows: 1

   * - Step
     - End (UTC)
   * - 016a synthesis to release 1.0's filled GDS
     - 19:01
   * - 016a release 1.0 sign-off command
     - 20:17
   * - 016a release 1.0 own checks and summary
     - 20:18
   * - 016a revision B layout, from the start check to the filled GDS
     - 20:20
   * - 016a revision B synthesis: stopped
     - 20:20
   * - 016b revision B sign-off command, same build, commit e953663
     - 21:21
   * - 016b revision B own checks and summary
     - 21:23

Release 1.0 (016a)
------------------

.. code-block:: text

   SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 11 passed, 0 failed, 0 of them not pending; logs in build/signoff_checks

The final DEF is release 1.0's byte for byte (md5 26f36fb8...), and the figures are run 014a's:
setup +0.201126 ns, hold +0.052123 ns, 54.43 mW, 39,572 cells, 54,675 timed endpoints, IR 0.194%
at 1x; ``runs/signoff.csv`` came out unchanged for ``jaufen_ifm``. The own checks printed run
014a's eleven lines.

Revision B's layout from the clean build (016a)
-----------------------------------------------

``make check-start`` passed on the clean release build, and the change wrote revision B's final
DEF byte for byte as in run 015 (md5 f9c8b580...), in 2 minutes from the start check to the filled
GDS, with the same 12 spares, 23 nets and 0 router violations.

The stop
--------

.. code-block:: text

   (synthesis of the patched copy, tools/synth.tcl) build/eco/src/design.json build/eco/synth/jaufen_ifm.v ...
   ERROR: [TCL-002] couldn't open "build/eco/src/design.json": no such file or directory

The rule that synthesizes the patched RTL names ``ECO_DESIGN`` as its prerequisite, and the
Makefile named that variable after the include that holds the rule, so the prerequisite was empty
when make read the rule and the patched copy was never made. In run 015 the copy already existed.
Commit e953663 names the variable before the includes. ``make signoff`` went on to print its
verdicts and failed, as it must, on the missing summary of revision B.

Revision B (016b)
-----------------

Revision B was then signed off in the same build from commit e953663, which adds the fixed Makefile
and the later testbench patch (ad9fedf) to 53d28bb; neither touches release 1.0's files or revision
B's layout steps, so nothing but the patched copy and its synthesis was made again:
``make signoff-eco SIGNOFF_ARGS=--record``, started at 20:23 UTC.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 1261 s
   PASS  bench        17 of 17 items passed, 1331 s
   OPEN  routing      5 of 6 items passed, 1903 s
   OPEN  equiv        5 of 6 items passed, 2065 s
   PASS  gatesim      24 of 24 items passed, 2138 s
   PASS  lvs          25 of 25 items passed, 2169 s
   PASS  mutants      2 of 2 items passed, 2459 s
   PASS  drc          3 of 3 items passed, 2882 s
   PASS  rtl          7 of 7 items passed, 3475 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 24 (at most 23) [open: ...]
   SIGNOFF OPEN jaufen_ifm_eco1 (not signed off): 27 passed; open: equiv, routing, goals; not applicable: rebuilt, levels, faults, record
   own checks: 13 passed, 0 failed, 0 of them not pending; logs in build/signoff_checks_eco1

The synthesis of the patched RTL gave 39,631 cells. With ``eco/tb.patch`` in, release 1.0's
``spi`` run expects CTRL to read back 0x00FF, and revision B's six runs stand in four bench entries
(the command takes at most twelve runs): bench, coverage (98.90% lines, 97.20% branches), mutants
(28 of 30 drawn from all modules, 20 of 20 from the control modules) and gate simulation of both
netlists (24 of 24, the self-test included) pass. The layout figures are run 015's: setup +0.201126
ns, hold +0.052212 ns, 54.43 mW, 0 router violations, 0 cells added, removed, resized or moved. The
three open items are the rows of ``signoff/pending``: ``routing`` on the bond pads as at release 1.0,
``equiv`` on the pilot detector's ten product registers, and ``nets_rerouted``, 24 against the 23
that the change predicts. ``runs/signoff.csv`` gets revision B's figures from this run.

The testbench patch was written from the specification by someone other than the RTL's author and
checked against the patched model. Its new runs fail on release 1.0's RTL with the same patches
(``spi`` on bit 7, and 33, 86, 110 and 23 errors in the four new entries, since the logger runs on
through the alarm), while their LOG_FREEZE-at-0 and first-lap phases pass there. No mutant that the
command drew fell in the new logic; its two survivors are release 1.0's (the pilot detector's
``sin_q`` never reset, and a history bank's clock-gate enable stuck at 1). Sixteen mutants of the
new logic made by hand in a scratch copy were run: fifteen were caught, the hold's test-mode term
only after a test-mode phase was added; the one left, CTRL bit 7's read-back without its
test-mode term, cannot show at the pins because the host interface does not work in test mode, and
the capture simulation fails on it at gate level (``make check-capture-bad``).

``make handoff-release`` on 016a's build and ``make handoff-eco`` on 016b's wrote both levels'
views; both ended with exit 0, each with 13 views, every report and a manifest. Revision B's
spare list marks the 12 used spares, and its map (``doc/images/revb_spare_map.png``, copied from
``build/handoff_revb``) shows them beside the 77 clusters and their reach.

CI (``.ci/run``) on a clean checkout of e953663, beside 016b, failed once in ``equiv``: the
equivalence proof of the RTL against the synthesized netlist spent its whole 30-minute budget and
ended INCONCLUSIVE, with the machine loaded by the sign-off run and the hand-off. ``make equiv`` on
the same inputs right after proved both steps in 1 min 54 s. A second clean checkout of e953663,
started after 016b's command had ended, passed all nine steps in 17 min 48 s (revision B's bench
runs 399 s, ``equiv`` 113 s). A third clean checkout (6b22a40) on an otherwise idle machine was
still searching in that proof after 12 minutes, so the spread is not load alone. Commit a966eaf
makes ``make equiv`` search once more after a search that ends without an answer; the spread is
listed as a weakness in the README.

What this run does not show
---------------------------

Release 1.1 needs one clean ``make signoff`` that builds and signs off both levels. Run 016 is two
invocations on one build, at two commits, so release 1.1 is not declared from it. The next run is a
single clean ``make signoff`` at e953663 or later.
