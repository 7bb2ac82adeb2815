Releases 1.0 and 1.1 measured again on the peak window
======================================================

The power check of releases 1.0 and 1.1 counted activity over the whole workload run, 3.08 ms, of
which only the steady-state window of 20,480 cycles (2,637,600 to 2,842,400 ns) carries the peak
traffic: full-rate adaptation, a table swap, history logging every 16 cycles and telemetry both
ways. The rest of the run loads tables over SPI and reads registers at its end. The locked limits
now set that window in their ``[power]`` table, which every level includes (commit 85477d8), so
the power, IR and current-density figures of both releases were measured again on it.

Run 020 rebuilt nothing. It ran the ``power`` and ``ir`` checks alone, with ``--record``, on the
layouts of run 019 (release 1.0's final DEF md5 26f36fb8..., revision B's f9c8b580...), from
checkouts of de7e1d6 with the new limits file, one level each, side by side at 4 threads:

.. code-block:: text

   signoff run signoff/jaufen_ifm.toml --only power,ir --record -j 4 --out build/signoff_win_rel10
   signoff run signoff/jaufen_ifm_eco1.toml --only power,ir --record -j 4 --out build/signoff_win_eco1

Both passed (power 504 and 520 s, ir 655 and 683 s) and wrote ``power_mw = 163.841`` for their
level into ``runs/signoff.csv``. The command's notes name the window::

   note: activity is counted from 2.6376e+06 to 2.8424e+06 ns of the run's 3.08072e+06

``make check-ir`` and ``make check-current-density`` then ran on each of the two runs (exit 0, 0
faults each).

.. list-table:: Figures of both releases, run 020 on the window beside run 019 on the whole run
   :header-rows: 1

   * - Figure
     - Release 1.0, window
     - Release 1.1 (revision B), window
     - Both, whole run (run 019)
   * - ``power_mw``
     - 163.84 mW
     - 163.84 mW
     - 54.43 mW
   * - ``pad_power_mw``
     - 119.82 mW
     - 119.82 mW
     - 26.12 mW
   * - core, ``power_mw - pad_power_mw``
     - 44.02 mW
     - 44.02 mW
     - 28.31 mW
   * - static drop at 1x, VDD and VSS (limit 1.6%)
     - 0.259%, 0.241%
     - 0.259%, 0.241%
     - 0.194%, 0.175%
   * - static drop at 1.25x (limit 2%, ``make check-ir``)
     - 0.324%, 0.301%
     - 0.324%, 0.301%
     - 0.242%, 0.219%
   * - worst current against its limit at 1.25x (``make check-current-density``)
     - 0.539, Metal1 cell pins
     - 0.539, Metal1 cell pins
     - 0.356, Metal1 cell pins

Release 1.1 draws 0.3 uW more than release
1.0 on the window (163.8415 against 163.8411 mW), its LOG_FREEZE flop and the wires of the change.

Power by group
--------------

``make power-groups`` (``scripts/power_groups.py``) groups ``power/instances.tsv`` of a run by cell
and place in the netlist: pads, function flops reached by the clock without a gate and behind one,
the buffers and inverters of the clock trees from the three clock pads, spare flops, clock gates
and SRAMs. Release 1.0 on the window (revision B's table is the same to 0.01 mW), and on the whole
run for comparison:

.. code-block:: text

   group                                                  cells    window   whole run
   pads, switching (board loads included)                    59     82.46       17.99
   pads, internal                                            84     37.37        8.13
   function flops and latches, clocked every cycle         3065     19.77       13.21
   function flops behind a clock gate                      2147      1.25        3.45
   clock tree buffers and inverters                        1548      7.59        8.89
   spare flops                                              231      1.22        1.22
   clock gates of the RTL                                    68      0.11        0.17
   SRAMs                                                      8      0.57        0.06
   combinational logic, data-path buffers and the rest    40549     13.50        1.31
   core (power_mw - pad_power_mw)                                   44.02       28.31
   total (power_mw)                                                163.84       54.43

The script counts 1,548 tree cells where the plan counts 1,536: it takes every buffer and inverter
reached from the three clock pads, those on the forwarded clocks' way to their pads included. It
is seen to fail on a bad input by ``make power-groups-bad``: one instance's power unreadable, and
the run's total raised by 10% against the instances' sum.

What did not change
-------------------

Nothing of either release was rebuilt or changed: their layouts, netlists, constraints and every
other figure are those of run 019. The command's verdict of each release is unchanged, since power
has no limit and the drop stays far inside its limit.
