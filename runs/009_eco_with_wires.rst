ECO with extracted wires, second whole sign-off run
===================================================

Layout of commit 20624b0 (clock tree, routing, ECO and finish rerun from the placement of run
007), and a whole sign-off run on it at commit 0d423a0, stopped once every check but ``drc``,
``rtl`` and ``record`` had reported, since the design-rule decks were known to miss on density
(run 008) and the fill was being reworked.

Changes from run 007
--------------------

- The router's extraction reaches its timer only through a SPEF written and read back. The ECO
  and the clock check now do that round trip (``flow/wire_parasitics.tcl``). The nets of the
  chip's ports are left out: the extraction puts 1.52 pF on each pad's bond-side pin (``rst_n``:
  1.62 pF in all), where the sign-off extraction of run 005 read 0.23 pF at ``mtx_data[5]``.
- Scan-mode hold repair (tree stage and ECO) runs with the release of ``rst_n`` into the reset
  synchronizers bounded at the functional room (``flow/reset_release.tcl``).
- ``test_mode`` gets a ``sg13g2_buf_16`` beside its pad after placement.
- The leaf that takes the DAC clock forwarder is driven by a ``sg13g2_buf_16``.

Flow figures, extracted wires:

.. list-table::
   :header-rows: 1

   * - ECO round
     - Before
     - After
   * - slow func
     - setup -0.170, hold -0.293
     - setup +0.055, hold +0.210
   * - slow shift (with the release bound)
     - hold -1.716
     - setup +0.322, hold +0.236
   * - fast func
     - hold +0.053
     - hold +0.088
   * - fast shift
     - hold -0.056
     - hold +0.100

Without the release bound, the same ECO left slow shift hold at -1.008 ns and fast shift at
-0.495 ns (a trial that only kept the release nets untouched): the repair could not reach the
scan-only branches past the kept nets.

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
     - +0.035
     - +0.319
     - +0.173
     - +0.099
   * - shift
     - +10.567
     - +0.362
     - +0.208
     - +0.110

Passed: lock, design, size, structure, crossings, equiv, placement, antenna, bench, grid,
constrained, sdc, slack (63 of 63), corners, coverage, power (28.3 mW), lvs, gatesim, macros,
exceptions, clocks (27 of 27), ir (VDD 0.19%, VSS 0.18%), mutants.

Missed:

- electrical: two SRAM data pins, ``A_DIN[1]`` of both tilt tables, at 0.630 ns against 0.595 ns
  at the slow corner. One ``sg13g2_buf_1`` drives bits 1 and 17 of both tables. The ECO's session
  saw 0.610 ns on the same net; the ECO now repairs slews 15% under their limits.
- routing: the bond-pad ports, as before.
- drc, rtl and record did not report (run stopped).

Own checks on the final DEF and netlist (``build/runlogs/own_checks_009.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock`` (extracted wires)
     - 5,134 sinks, latency 2.587 to 2.903 ns, skew 0.316 ns, 0 faults
   * - ``make check-utilization``
     - 758,045 um2 + 1,211,016 um2 over 3,603,239 um2: 54.65%
   * - ``make check-decap``
     - 48,639 um2, 6.42%
   * - ``make check-spares``
     - 1,078 spares (2.23%), 77 clusters, farthest core point 227.4 um
   * - ``make check-signal-layers``
     - 778,135 segments of 47,571 nets on Metal1 to Metal5
   * - ``make check-reset-x``, ``make check-scan``
     - pass on the synthesized and final netlists
   * - ``make check-floorplan``
     - 0 faults

The clock figures of runs 004 and 007 came from the check before it read any wire; this run's are
the first with them.
