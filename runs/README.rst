Runs
====

One line for each run that decided something, newest last. Timing is at the slow corner with
5% derates and 0.3 ns uncertainty unless stated; area is standard cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 first synthesis, 8 taps
     - 0ec9f81
     - synthesis
     - -0.98 (estimate)
     -
     -
     -
     -
     - 620,984
   * - 001 first synthesis, 6 taps
     - 3229a92
     - synthesis
     - -0.84 (estimate)
     -
     -
     -
     -
     - 592,180
   * - 002 first placement, 8 taps
     - 87aac09
     - detailed placement
     - -3.775 (ports, ideal clocks); +0.61 register to register
     - -76.98
     - -0.51 (ideal clocks)
     -
     -
     - 727,279
   * - 003 reset scheme
     - 3229a92
     - crossings on the placed design
     -
     -
     -
     -
     -
     -
   * - 004 layout pass, global route 1
     - e314931
     - global route
     -
     -
     -
     - 23,047
     -
     -
   * - 004 layout pass, final
     - e314931
     - GDS
     - -0.025 (irq, flow's report); +2.798 fast
     - -0.025
     - +0.033 (fast)
     - 0
     - 0 (router); 30 (deck, first read)
     - 763,224
   * - 005 whole sign-off
     - e314931
     - sign-off, drc unfinished
     - -1.578 (irq, alarm_n, uart_tx)
     - -3.198
     - met
     - 0
     - 30 (deck, not final)
     - 763,224
   * - 007 second layout pass
     - b4f6f84
     - GDS
     - +0.176 (flow, no wires)
     - 0
     - +0.050 (flow, no wires)
     - 0
     - 0 (router)
     - 761,533
   * - 008 whole sign-off
     - b4f6f84
     - sign-off, every check
     - -0.638 (``rst_n`` recovery)
     - -3.137
     - met
     - 0
     - density deck: 8 rules
     - 761,533
   * - 009 ECO with wires, sign-off
     - 20624b0
     - sign-off, stopped before drc
     - +0.035
     - 0
     - +0.099 (fast)
     - 0
     - not read
     - 758,045
   * - 010 final sign-off
     - 221436b
     - sign-off, every check, ``--record``
     - +0.023
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 757,966
   * - 011 filled-database timing, run 010 layout
     - 43a09fc
     - flow timing with the fill
     - -0.023 with the fill, +0.030 without
     - -0.292
     - +0.084 (fast, with the fill)
     - 0
     - not run
     - 757,966
   * - 011 pass 1
     - 43a09fc with the changes of 746b289 but the ECO order
     - GDS, flow timing with the fill
     - -0.803 with the fill, -0.632 without
     - not read
     - +0.061 (fast, with the fill)
     - 0
     - 0 (router)
     - not read
   * - 011 pass 2, sign-off
     - 746b289 (flow), bench of 43a09fc
     - sign-off, every check
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,790
   * - 012 release, from a clean checkout
     - f8d8e25 (own checks again at 95f7089)
     - ``make signoff --record``, hand-off
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 013 release, repeated from a clean checkout
     - aa733e3 (design and flow of 95f7089)
     - ``make signoff --record``, hand-off, exit 0
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 014a release, repeated on a new machine
     - 62682b0 (design and flow of 95f7089)
     - ``make signoff --record`` exit 0; hand-off exit 0 at 027de95
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 014b drc check with the kit's extra rules
     - 62682b0
     - ``make drc-extra``, 863 rules
     -
     -
     -
     -
     - 0
     -

   * - 015 revision B: metal-only change, first sign-off
     - 6120181 (lost; content in d0f2e71)
     - revision B to filled GDS, ``signoff run --record``; bench failed on release 1.0's ``spi`` run (CTRL bit 7)
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 016a both levels from a clean checkout: release 1.0
     - 53d28bb (lost; content in 373ebd8)
     - ``make signoff --record``: release 1.0 OPEN (routing); revision B's layout built, its synthesis stopped (Makefile fault)
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 016b revision B on 016a's build
     - e953663 (lost; content in 373ebd8)
     - ``make signoff-eco --record``: OPEN (routing, equiv, nets_rerouted)
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 017 both levels from a clean checkout
     - 13388b0
     - ``make signoff --record``: release 1.0 OPEN (routing), revision B OPEN (routing, equiv, nets_rerouted), own checks 11 of 11 and 13 of 13
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 018 both levels from a clean checkout
     - 1d4f4e9
     - ``make signoff --record``: as 017, own checks 11 of 11 and 14 of 14 (with ``check-rerouted``); ``make handoff``
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 019 both levels from a clean checkout: release 1.1
     - 4ab84ff
     - ``make signoff --record``: as 017, own checks 11 of 11 and 15 of 15 (with ``check-rerouted`` and ``eco-equiv``); ``make handoff``
     - +0.201 (sign-off); +0.029 (flow, with the fill)
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 753,787
   * - 020 both releases' power and IR on the peak window
     - de7e1d6 with the limits of 85477d8, layouts of run 019
     - ``signoff run --only power,ir --record`` on each level; ``power_mw`` 163.84
     -
     -
     -
     -
     -
     -
   * - 021 revision C, development builds A to D
     - a591784 to 9901ad2
     - revision C to filled GDS, ``signoff run --only power,slack,clocks,electrical``
     - +0.202 (sign-off, D)
     - 0
     - +0.046 (fast, D)
     - 0
     - 0 (router)
     - not read
   * - 022 and 023 revision C sign-off, clean ``make signoff``
     - not kept
     - cut off when the machine stopped; no figure kept
     -
     -
     -
     -
     -
     -
   * - 024 three levels from a clean checkout
     - f75546c
     - ``make signoff --record``: release 1.0 and revision B as 019; revision C OPEN (routing) with ``check-fill-timing`` failing
     - +0.202 (sign-off); -0.024 (flow, with the fill)
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 744,686
   * - 025 three levels from a clean checkout: release 2.0
     - c376817
     - ``make signoff --record`` exit 0: release 1.0 and revision B as 019; revision C OPEN (routing), own checks 12 of 12
     - +0.202 (sign-off); +0.178 (flow, with the fill)
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 744,750
   * - 026 release 2.1 candidate: TLM_RX_EN, TopMetal2 ring, saved constraints, views
     - 6e04934
     - ``make signoff --record`` exit 2: FAIL (electrical: one clock leaf drives 9 pins), own checks 12 of 12
     - +0.205 (sign-off); +0.203 (flow, with the fill)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 746,929
   * - 027 the same with room on the full data leaf
     - a281517
     - ``make signoff --record`` exit 2: OPEN (routing), own checks 11 of 12 (check-clock: skew 0.614 ns)
     - +0.198 (sign-off); +0.197 (flow, with the fill)
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 746,288
   * - 028 the moved register keeps its arrival: release 2.1
     - 25777b8
     - ``make signoff --record`` exit 0: OPEN (routing), own checks 12 of 12
     - +0.205 (sign-off); +0.203 (flow, with the fill)
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 746,709
   * - 029 the emptied forwarder leaf removed: release 2.2
     - 3c44f77
     - ``make signoff --record`` exit 0: OPEN (routing), own checks 12 of 12; 13 of 13 on reuse at 5ebb199
     - +0.205 (sign-off); +0.203 (flow, with the fill)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 746,602
   * - 030 receive band at its saturation limits (RTL only)
     - aac7276
     - ``make check-band-edges`` and ``check-band-edges-bad`` pass; CI 10 passed
     -
     -
     -
     -
     -
     -

``signoff.csv`` holds the main figures of release 1.0 from run 016a (equal to those of runs 012 to 014a) and of revision B
(``jaufen_ifm_eco1``) from run 016b, written by ``signoff run --record``; sign-off's
``record`` check compares later runs with it. Runs 017 to 019 measured the same figures and left
the file unchanged. Run 020 wrote both releases' ``power_mw`` on the peak window, run 024
revision C's (``jaufen_ifm_revc``) rows, run 025 revision C's again, run 028 those of release
2.1, and run 029 those of release 2.2.

The records are ``001_first_synthesis.rst``, ``002_first_placement.rst``, ``003_reset_scheme.rst``,
``004_layout_pass.rst``, ``005_whole_signoff.rst``, ``006_own_checks.rst`` (the own checks
on bad inputs), ``007_second_layout_pass.rst``, ``008_whole_signoff.rst``,
``009_eco_with_wires.rst``, ``010_final_signoff.rst``, ``011_filled_timing.rst``,
``012_release.rst``, ``013_release_repeat.rst``, ``014_new_machine_and_extra_rules.rst``,
``015_revision_b_eco.rst``, ``016_both_levels.rst``, ``017_release_1_1.rst`` (runs 017 to
019), ``020_power_window.rst``, ``021_revision_c.rst`` (runs 021 to 025) and
``026_revision_c_second_layout.rst`` (runs 026 to 028) and ``029_release_2_1_probes.rst`` (probes on
release 2.1 and run 029) and ``030_band_edges.rst`` (the receive-band saturation test). The flow keeps every run's logs under
``build/``, which is not committed.
