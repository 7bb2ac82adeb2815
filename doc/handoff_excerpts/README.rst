Hand-off excerpts
=================

The hand-off views are written into ``build/handoff/`` by ``make handoff`` and are not kept in the
repository. The files here are short excerpts of them, taken from the hand-off of run 012 on
commit f8d8e25, with ``runs/signoff.csv`` as that run's sign-off rewrote it. The layout is
``build/flow/final``, database sha256
``3c3a89f04c8c07b8909d8793a317cbda8c1ea2773a57db16fb492cc543e25299``. The hand-off passed: it
wrote all 13 views and every report, the timing reports of the filled database included.

.. list-table::
   :header-rows: 1

   * - File
     - Excerpt of
     - Made by
   * - ``pins.csv``
     - the pin list: the first 12 of the 84 pads, on the west side, and seven from the other sides
     - ``scripts/pin_list.py``
   * - ``spares.csv``
     - the spare-cell list: the first 8 of 1,078 cells (77 clusters)
     - ``scripts/spare_list.py``
   * - ``ir.txt``
     - the IR report: drop per rail at 1 and 1.25 times the workload's power, and the first two
       of the 21 feed points
     - ``scripts/ir_map.py``
   * - ``current_density.txt``
     - the current-density check on the currents of run 012, worst segment or via of each layer
     - ``make check-current-density``
   * - ``timing_summary.txt``
     - the filled-database timing: worst slack by mode and corner with and without the fill,
       beside sign-off's, and the capacitance that the fill adds
     - ``make check-fill-timing`` (``scripts/fill_timing_summary.py``)
   * - ``manifest.txt``
     - the manifest: its header and five of its 26 lines
     - ``scripts/manifest.py``

The IR report and the current-density check of the hand-off count power over the whole workload
run, the basis of runs up to 019. Run 020 measured the same layout again over the workload's
steady-state window, which the locked limits now set, and ``ir_window.txt`` and
``current_density_window.txt`` are the same scripts on that run (``build/signoff_win_rel10``, on
run 019's build): 44.0 mW on each rail, drop 0.259% and 0.241%, and 0.539 of the current limit
at worst, against 28.3 mW, 0.194% and 0.175%, and 0.356 over the whole run. Their voltage maps were
not kept.

The IR report and the current-density check read the sign-off run of run 012
(``build/signoff_full``), which read the same layout as the hand-off: die 2,625 um, 351,966
components and 46,916 nets in both.

In run 012 itself the current-density check failed with 12,990 faults: its first version could
not place the segments of the pad ring's supply bars and of the via stacks between rails and
straps. ``current_density.txt`` is the fixed check (commit 95f7089) on the same run's currents,
with 0 faults.

Revision B
----------

``revb/`` holds the same kind of excerpts of revision B's hand-off, which ``make handoff`` writes
into ``build/handoff_revb/``, taken from run 019 on commit 4ab84ff (run 018's, on 1d4f4e9, were equal
but for the manifest). Its layout is
``build/eco/final``, database sha256
``ef3545624cec627f266ba68df4edcb2e270a21b20d01f5d63243944cab7cff39``; the hand-off wrote all 13
views and every report.

.. list-table::
   :header-rows: 1

   * - File
     - Excerpt of
     - Made by
   * - ``revb/spares_used.csv``
     - the spare-cell list: the header and the 12 cells of cluster 24 that the change uses, of 1,078
     - ``scripts/spare_list.py --mark-used``
   * - ``revb/ir.txt``
     - the IR report of revision B's sign-off run: drop per rail and the first feed points
     - ``scripts/ir_map.py``
   * - ``revb/timing_summary.txt``
     - the filled-database timing of revision B by mode and corner, beside sign-off's
     - ``make check-fill-timing`` (``scripts/fill_timing_summary.py``)
   * - ``revb/manifest.txt``
     - the manifest: its header and five of its lines
     - ``scripts/manifest.py``

The spare map of the same hand-off is ``doc/images/revb_spare_map.png``. ``revb/ir_window.txt``
is revision B's IR report on the steady-state window (run 020, ``build/signoff_win_eco1``), with
release 1.0's figures to the digits shown.

Revision C
----------

``revc/`` holds excerpts of revision C's hand-off, which ``make handoff`` writes into
``build/handoff_revc/``, taken from release 2.2's run 029 on commit 3c44f77 (``runs/signoff.csv``
as that run's sign-off rewrote it). Its layout is ``build/revc/flow/final``, database sha256
``e169c6eb4f50c294609338e0e79333a5f1316be409b20e89ed0d8caec88984d9``; the hand-off wrote all 13
views and every report, with exit 0.

.. list-table::
   :header-rows: 1

   * - File
     - Excerpt of
     - Made by
   * - ``revc/pins.csv``
     - the pin list: the header, the first and last bit and the clock of each fast bus on
       ``sg13g2_IOPadOut16mA``, and the three slow outputs, which keep ``sg13g2_IOPadOut30mA``
     - ``scripts/pin_list.py``
   * - ``revc/spares.csv``
     - the spare-cell list: the header and the first cells of cluster 0, its clock gate first, of
       1,155 cells (77 clusters)
     - ``scripts/spare_list.py``
   * - ``revc/ir.txt``
     - the IR report on the window: drop per rail at 1 and 1.25 times, and the first feed points
     - ``scripts/ir_map.py``
   * - ``revc/power.txt``
     - the power by group on the window, whole
     - ``scripts/power_groups.py``
   * - ``revc/timing_summary.txt``
     - the filled-database timing by mode and corner, beside sign-off's, whole
     - ``make check-fill-timing`` (``scripts/fill_timing_summary.py``)
   * - ``revc/manifest.txt``
     - the manifest: its header and the first views
     - ``scripts/manifest.py``

The spare map of the same hand-off is ``doc/images/revc_spare_map.png``. The manifest notes one
changed file at hand-off time, ``runs/signoff.csv``, which the run's ``--record`` had rewritten.

