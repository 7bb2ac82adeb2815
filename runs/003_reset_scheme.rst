Raw reset into clock-gate enables
=================================

Every clock gate in the design has its enable ORed with "unit in reset", so that the reset is
clocked into the gated registers even where it arrives without an edge (a simulation from a
random start). The crossing check then failed:

::

    fail reset/rst_n: rst_n reaches u_core.u_clock_reset.u_spi_clk_gate.u_cell.GATE, which is
    no flip-flop, rst_n reaches u_core.u_spi_slave.u_address_gate.u_cell.GATE, ... and 29 more

Two causes. The SPI domain takes the pin reset directly, and three SPI gates used it. The other
29 gates use synchronized resets, but the test-mode bypass (``test_mode ? rst_n : synchronized``)
was a plain assignment, which synthesis merged into the enable logic, so the pin reset reached
the gate through a complex cell that case analysis on ``test_mode`` does not cut.

Fix: the five bypasses and the SPI frame reset are now ``cell_reset_mux`` instances (a kept
``sg13g2_mux2_1``), and the SPI gates no longer use the reset; the SPI flops are reset by the
pin reset's own edge. Result: to be confirmed by the next crossing run on the placed design.
