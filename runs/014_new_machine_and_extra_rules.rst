Release run on a new machine, and the kit's extra design rules
==============================================================

Two runs on one new machine, both from empty ``build/`` folders, on 8 layout threads:

- **014a**: ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from a clean checkout
  of commit 62682b0 (the design and flow of 95f7089; the only later change to a build file is the
  core count of ``make drc-extra``), started at 11:10 UTC.
- **014b**: ``make drc-extra`` in a second checkout, started at 11:09 UTC: it built the same
  layout, and at 11:18 ran sign-off's drc check alone with ``[decks] extra_rules = true``. Its
  first start, at commit b05746d, would have run that check on two cores; it was stopped once
  the GDS was written and started again at commit 62682b0, which gives the check eight.

.. list-table::
   :header-rows: 1

   * - Step
     - End (UTC)
   * - 014a synthesis to filled GDS
     - 11:18
   * - 014a sign-off command
     - 12:34
   * - 014a own checks and summary (``make signoff`` exit 0)
     - 12:36
   * - 014a hand-off, first try (exit 2: no matplotlib on the machine)
     - 12:38
   * - 014a hand-off at commit 027de95, which installs it (exit 0)
     - 12:51
   * - 014b synthesis to filled GDS
     - 11:17
   * - 014b drc check with the extra rules
     - 14:09

Both builds wrote the final DEF of runs 011 to 013 byte for byte (md5 26f36fb8...). Their GDS files
differ only in the time stamps of the library and structure records (1,508 bytes, all of them
date fields), so 014b checked the layout that 014a signed off.

Sign-off (014a)
---------------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2269 s
           fail top_layer: 64 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 559.000 um, ...
   PASS  drc          3 of 3 items passed, 4580 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 1099 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 11 passed, 0 failed, 0 of them not pending; logs in build/signoff_checks

The command's figures are run 013's: setup +0.20113 ns, hold +0.052123 ns, 54.43 mW, 39,572 cells,
54,675 timed endpoints; ``runs/signoff.csv``, rewritten by ``--record``, came out unchanged. The
own checks printed run 013's eleven lines. The ``routing`` row, a fault of the command
(``signoff/pending``), was tried again with sign-off 1.6d and failed as before, on the bond pads'
TopMetal2 pins alone.

The first hand-off failed in ``scripts/ir_map.py``, which draws the IR maps with matplotlib; the
machine had none, and the spare map of the own checks had fallen back to SVG. Commit 027de95 adds
``make python-packages``, which ``signoff`` and ``handoff`` now need, and which installs NumPy and
matplotlib from PyPI where they are missing. The hand-off was then run again on the same build and
passed: 13 views and every report, and a manifest of 26 views.

Extra design rules (014b)
-------------------------

With more than two cores the drc check cuts the kit's extra deck into six runs by rule group and
runs them beside the main, well and density decks, four at a time. With two cores (the setting of
runs 010 and 012) it runs the whole extra deck as one run on one core, which had not ended after
five hours either time. Each group's markers, from ``build/signoff_extra_rules/run/drc``:

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - End (UTC)
   * - extra0
     - the 179 rules of the extra deck not in another group (wells, diffusion, poly, contacts,
       pads, seal ring, recommended rules and the rest)
     - 0
     - 14:09
   * - extra1
     - LU.a
     - 0
     - 11:50
   * - extra2
     - LU.d
     - 0
     - 11:51
   * - extra3
     - LU.d1
     - 0
     - 12:29
   * - extra4
     - LU.c, LU.c1
     - 0
     - 13:26
   * - extra5
     - the 88 metal, via and slot rules
     - 0
     - 12:05
   * - front, back, wells, density
     - the main and density decks, as in every run
     - 0 counted; 1,099 uncounted Pad.fR markers in ``back``, as in every run
     - 12:14

The check passed, with the kit's extra rules, in 10,294 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10294 s
           note: not counted: 1099 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   deck: ran 863 KLayout rules, density; markers in build/signoff_extra_rules/run/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

863 rules ran, against the 591 of the main, well and density decks in every other run, and none
has a marker. The 1,099 uncounted markers are the same Pad.fR markers as in every run, inside the
kit's bond pad and I/O cells, which the check reads as black boxes. Nothing was fixed, since
nothing was found. ``[decks] extra_rules`` stays false in ``signoff/jaufen_ifm.toml``: with the
extra rules the drc check alone takes 2 h 52 min, against 76 min for the whole sign-off command
without them, so ``make drc-extra`` runs them apart on the final GDS.
