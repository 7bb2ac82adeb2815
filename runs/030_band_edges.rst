Run 030: the receive band at its saturation limits
==================================================

Run 030 is a function run on the RTL alone: no layout stage ran, and release 2.2's layout and
sign-off (run 029) are unchanged. It adds a test of the diplexer's 12-bit limits, which no earlier
test reached.

How near the earlier tests come
-------------------------------

``python3 model/band_peaks.py`` (commit 5c7d433) runs the reference model on every bit-exact case
and prints each band's rounded sum before the limit::

   CANCEL_TAPS 6
   workload: rx -713 to 715, limited in 0 cycles; tlm -299 to 315, limited in 0 cycles; leak -446 to 456, limited in 0 cycles
   echo: rx -632 to 699, limited in 0 cycles; tlm -71 to 15, limited in 0 cycles; leak -406 to 395, limited in 0 cycles
   fifo_phase_a: rx -691 to 629, limited in 0 cycles; tlm -47 to 39, limited in 0 cycles; leak -474 to 453, limited in 0 cycles
   fifo_phase_b: rx -721 to 629, limited in 0 cycles; tlm -69 to 35, limited in 0 cycles; leak -701 to 702, limited in 0 cycles
   fifo_phase_c: rx -661 to 692, limited in 0 cycles; tlm -65 to 47, limited in 0 cycles; leak -372 to 358, limited in 0 cycles
   telemetry: rx -714 to 681, limited in 0 cycles; tlm -349 to 356, limited in 0 cycles; leak -435 to 433, limited in 0 cycles

The bench's other runs drive an ADC impulse of 2047, whose largest receive output is
(1966 x 2047 + 2048) >> 12 = 983, and a half-rate tone of plus and minus 1024, which the receive
filter passes at a gain of exactly 1 (its taps' alternating sum is -4096). So the limit of
``sat12`` never acts in any test, and a limit moved from 2047 to 2048 passed every CI step at
commit 4bf2acb.

The new test
------------

``model/gen_band_edges.py`` writes ``tests/band_edges``: 1,280 cycles in which the ADC puts the
receive filter's sum at the lowest and the highest value that rounds to 2046, 2047, 2048, 2049,
-2047, -2048, -2049 and -2050, and at its largest and smallest values (rounded 3323 and -3323).
The generator asserts in the model that every sum occurs in its marked cycle and that
``mrx_data`` carries the limited value 16 cycles later. ``make check-band-edges`` (commit
585addf, the simulator, 4 threads) replays them::

   PASS band-edges revc: mrx_data matches the model in all 1280 cycles, 18 marked sums at the limits
   PASS band-edges revc_core_taps10: mrx_data matches the model in all 1280 cycles, 18 marked sums at the limits
   PASS band-edges release_1_0: mrx_data matches the model in all 1280 cycles, 18 marked sums at the limits

``revc`` is revision C's patched RTL at the chip's pins (``CANCEL_TAPS`` = 6), ``revc_core_taps10``
the same RTL with ``ifm_core`` as the top and 10 canceller taps, ``release_1_0`` release 1.0's RTL.
``make check-band-edges-bad`` applies each fault to a copy of revision C's RTL (``upper`` is
``scaled > 2047`` made ``scaled > 2048`` in ``rtl/diplexer.sv``, ``lower`` is ``scaled < -2048``
made ``scaled < -2049``); its whole output in the CI run below::

   bad input: fault upper, CORE_TAPS 0
   WRONG rounded receive sum 2048: mrx_data 0x800 in cycle 377, expected 0x7ff
   WRONG rounded receive sum 2048: mrx_data 0x800 in cycle 441, expected 0x7ff
   ERROR: scripts/band_edges_tb.sv:297: FAIL band-edges upper: 2 errors
   bad input: fault upper, CORE_TAPS 10
   WRONG rounded receive sum 2048: mrx_data 0x800 in cycle 377, expected 0x7ff
   WRONG rounded receive sum 2048: mrx_data 0x800 in cycle 441, expected 0x7ff
   ERROR: scripts/band_edges_tb.sv:297: FAIL band-edges upper: 2 errors
   bad input: fault lower, CORE_TAPS 0
   WRONG rounded receive sum -2049: mrx_data 0x7ff in cycle 889, expected 0x800
   WRONG rounded receive sum -2049: mrx_data 0x7ff in cycle 953, expected 0x800
   ERROR: scripts/band_edges_tb.sv:297: FAIL band-edges lower: 2 errors
   bad input: fault lower, CORE_TAPS 10
   WRONG rounded receive sum -2049: mrx_data 0x7ff in cycle 889, expected 0x800
   WRONG rounded receive sum -2049: mrx_data 0x7ff in cycle 953, expected 0x800
   ERROR: scripts/band_edges_tb.sv:297: FAIL band-edges lower: 2 errors
   bad input: no vector folder
   ERROR: scripts/band_edges_tb.sv:263: FAIL band-edges no_folder: build/checks/band_edges/no_such_folder/params.hex is missing or holds sizes this bench cannot take
   PASS band-edges-bad: every bad input failed

What it does not cover
----------------------

The telemetry and leakage bands are limited by the same function but are taken to their limits by
no test: the telemetry band reaches a pin only through the inbound demodulator and the leakage
band only through LEAK_POWER, and neither was given a run. The sign-off command's coverage and
mutants do not count this bench: it is not one of its benches, and a build in Verilator with the
kit's pad models stopped with 39 errors (an input port assigned inside a pad model), which was not
pursued.

CI
--

A clean checkout of commit aac7276 ran ``bash .ci/run`` with an empty HOME, from 14:22 to 14:29
on 2026-12-24, and printed ``10 passed, 0 failed``: vectors 8 s, bench 292 s, band_edges 1 s,
band_edges_bad 3 s, place 26 s, reset_x 1 s, scan 1 s, equiv 67 s, early 28 s, floorplan 3 s.
