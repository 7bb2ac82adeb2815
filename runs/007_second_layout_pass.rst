Second layout pass
==================

Synthesis, floorplan, placement, clock tree, routing, ECO, fill, seal ring and GDS on commit
b4f6f84, 8 threads, every stage rerun by ``make finish``. It carries the idle-flag change
of the RTL (fa5e90d) and the supply, grid and output fixes of b4d8ab8 and b4f6f84.

Supply pads
-----------

Run 004 left the core supply pads on rail nets of the pad ring's own (``*_RING``), and the ring's
pad connection drew no strap. With the rails put on VDD, VSS, IOVDD and IOVSS before abutment,
a TopMetal2-only ring still drew none, and the power-grid analysis reported the core grid cut off
from its pins. Trials on the floorplan database, one grid each:

.. list-table::
   :header-rows: 1

   * - Core ring
     - Straps to the pad rails
   * - TopMetal2, pad layers TopMetal2
     - none; grid reported cut off
   * - TopMetal1 and TopMetal2, pad layers TopMetal1, TopMetal2 or both, either order
     - 40 VDD and 42 VSS, west and east sides only, none over a VDD pad
   * - TopMetal1 on all four sides
     - grid broken (PDN-0179, SRAM pins cut off); dropped

The north and south rails can only be reached by a VDD strap on TopMetal2 over the vss rail and a
VSS strap on TopMetal1 under the VDD ring, which the ring's pad connection does not draw.
``flow/pad_straps.tcl`` adds them at every pad slot there (80 straps). The first version ended
the VDD straps 1 um inside the rail, on the supply pad's TopMetal2 obstruction, and the router
reported two shorts at ``u_pad_vdd_s1`` and ``u_pad_vdd_n1``; they now end 2 um inside, on the
pad's own vdd pin, and routing is clean.

Grid
----

The worst IR drop of run 005 (24.5 mV, 2.04%) sat on one rail at 1,304 um along the whole west
half, 20 mV below its neighbours. The Metal5 straps had been placed 1.1 um off their rails (the
offset is the strap's centre, not its edge), so each rail under a strap overlapped it by 0.22 um,
got no cut from Metal5 and no stack from TopMetal1. Centred on the rails, the eight-cut connection
became one via the length of the core (landing pads walling Metal2 and Metal4 again); the straps
now run in the middle of rows and every rail gets a stack at each TopMetal1 strap (25 a rail, 2 at
the ring ends).

Asynchronous outputs
--------------------

``irq``, ``alarm_n`` and ``uart_tx`` missed their 5 ns register-to-pin bound by up to 1.58 ns in
run 005: the register drove 100 fF of wire into a ``sg13g2_buf_1``, and the pad took 4.9 ns with
a 0.87 ns input slew. The 30 mA pad needs about 4.1 ns into 10 pF with a sharp edge. The repairs
had been told to leave these outputs alone (a note from when they had 16 mA pads). Now the
registers and their inverters move beside their pads after global placement, and repair sees
them: +0.20 ns after placement, +0.17 ns after the tree.

Seal ring
---------

The make include passed the fourth word of the floorplan's ``DIE_AREA`` line, 0, to the seal-ring
script, so the GDS of run 004 had a 156 um seal ring at the origin. This explains every counted
marker of run 005's back deck (V2.c, V3.c, V4.c, Pas.c and Seal.n, all within 53 um of the origin).
The seal ring now spans the die, 2,625 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 588,145 um2 + scan 75,566 um2; die 2,625 um, core 1,898.9 x 1,897.6 um, 52.0%
   * - placement
     - 39,014 logic cells (5,206 flops), 4,063 buffers, 440 ties, 695,149 um2
   * - clock tree
     - ``clk_sample`` insertion 2.068 to 2.407 ns, skew 0.340 ns (final DEF, slow corner, no wires)
   * - global route
     - overflow 0; 3 antenna violations, 0 after repair
   * - detailed route
     - 0 violations
   * - ECO, slow func
     - setup +0.176 ns, hold +0.083 ns (1,009 delay cells before SRAM data pins)
   * - ECO, fast func
     - setup +2.616 ns, hold +0.050 ns (722 delay cells)
   * - ECO, shift
     - setup +10.127 ns slow, hold +0.121 slow and +0.050 fast

The ECO figures above were timed without any wire: the router's extraction reaches its timer only
through a SPEF written and read back, which the ECO did not do (found after run 008, fixed for
run 009). The clock check below has the same fault; run 009 repeats it with the wires.

Own checks on the final DEF and netlist (``build/runlogs/own_checks_007.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock`` (no wires, see above)
     - 5,134 sinks, latency 2.068 to 2.407 ns, skew 0.340 ns, 0 faults
   * - ``make check-utilization``
     - 761,533 um2 standard cells + 1,211,016 um2 macros over 3,603,239 um2: 54.74%
   * - ``make check-decap``
     - 48,591 um2, 6.38%
   * - ``make check-spares``
     - 1,078 spares (2.25%), 77 clusters, farthest core point 228.9 um
   * - ``make check-signal-layers``
     - 788,194 segments of 47,166 nets, all on Metal1 to Metal5
   * - ``make check-reset-x``
     - RTL, synthesized and final netlists: 30 outputs known at reset
   * - ``make check-scan``
     - 5,206 flops on 8 chains, every chain shifts intact
   * - ``check_floorplan.py`` supply-pad rule on the power-grid DEF
     - 12 of 12 on their net with a strap; 12 faults on a DEF with the straps and the vss
       connection removed

Not checked here: the spare map picture was written but not inspected against the previous one.
