Hand-off excerpts
=================

The hand-off views are written into ``build/handoff/`` by ``make handoff`` and are not kept in the
repository. The files here are short excerpts of them, taken from one run of the target on the
final layout of run 010 (``build/flow/final``, database sha256 ``ffea9ae0...``).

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
     - the IR report: drop per rail at 1 and 1.25 times the workload's power
     - ``scripts/ir_map.py``
   * - ``current_density.txt``
     - the current-density check, worst segment or via of each layer
     - ``make check-current-density POWER_LAYOUT=``
   * - ``manifest.txt``
     - the manifest: its header and five of its 19 lines
     - ``scripts/manifest.py``

The IR and current-density figures come from the sign-off run folder ``build/signoff_full``,
which holds an earlier layout than the final one:

.. list-table::
   :header-rows: 1

   * - Layout
     - Die (um)
     - Components
     - Nets
   * - read by ``build/signoff_full``
     - 2,627
     - 350,350
     - 47,146
   * - final, run 010
     - 2,625
     - 351,516
     - 47,560

Its power is 27.6 mW, not the 54.4 mW of run 010, and its VDD drop of 2.04% at the workload's power
is the one that run 008 had already left behind. The hand-off therefore fails on its IR report,
and ``make check-current-density`` fails on the same comparison. The excerpt above was made with
``POWER_LAYOUT=`` set empty, which judges the grid of that run against its own layout. Both will
hold for the final layout only after a whole sign-off run on it replaces the folder.

The timing reports of the filled database were not present (``build/checks/fill_timing/``), and
the target failed naming each of the seven missing files.
