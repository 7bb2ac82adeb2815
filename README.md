# Jaufen-IFM

Jaufen-IFM is the single-coax IF multiplexer and cable-slope equalizer of a split-mount radio's
indoor unit, in IHP SG13G2 at a 100 MHz sample clock. It sits between the modem ASIC and the coax
to the outdoor unit: a sign-error LMS canceller removes our own transmit leakage from the ADC
stream, a fixed diplexer splits the receive, telemetry and leakage bands, two pilot detectors
measure cable loss and tilt, the tilt selects coefficients for a slope equalizer and the loss sets
the AGC, and an on-off keyed telemetry carrier from a UART is added to the modem's transmit
samples before the DAC. Eight SRAMs hold the snapshot history, the tilt tables and the telemetry
frames, and a memory self-test runs through their BIST ports. The chip is one flat level with an
84-pad ring. Revision B adds LOG_FREEZE, which stops the history logger on the loss alarm, as a
metal-only change on release 1.0's spare cells. Revision C, release 2.0, is a full-layer revision
with revision B's function that takes the fast outputs to 16 mA pads and gates and rebuilds the
clock tree, for 133.07 mW on the peak window against release 1.1's 163.84 mW. Release 2.1 is
revision C's second layout: TLM_RX_EN at 0 drops a frame in progress, so that the next frame is
received whole, the core ring is TopMetal2 on every side, the constraints saved from the clock
tree on are the functional mode's, and the hand-off views are built as the signed-off timing is.
Release 2.2 is release 2.1 with one clock-tree buffer less, which drove no load.

<img src="doc/images/revc_layout_routed.png" alt="Routed layout of release 2.2" width="450">

The picture is the routed and filled layout of release 2.2 from run 029 (`make picture` on the
final DEF): the pad ring with a strap pair at every pad, the four history banks in one column in
the east half, the tilt tables west of centre, the telemetry buffers in the south and the logic in
the west half. The placement by unit is in `doc/plan.rst`.

`make signoff` and CI build release 2.2 alone. Release 2.1 is built and signed off by `make signoff`
at commit 25777b8, and release 1.0, revision B and release 2.0 at commit 818b541, whose scripts and patches (revision B's
metal-only change among them) stay in the tree, outside the build and CI.

## Release 1.0

Release 1.0 is the design and flow of commit 95f7089; the commits after it change documents, the
core count of `make drc-extra` (62682b0) and the install of the Python packages that the pictures
need (027de95). Its figures come from run 014a (`runs/014_new_machine_and_extra_rules.rst`):
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 62682b0 with an empty
`build/`, on a new machine, and `make handoff` on that build at commit 027de95. Both ended with
exit 0. Runs 012 (commit f8d8e25) and 013 (aa733e3) built the same layout byte for byte and gave
the same figures; 012's current-density check failed for faults of the script, fixed in 95f7089
(`runs/012_release.rst`). Run 014b ran the drc check with the kit's extra rules on the same layout:
863 rules, no marker. Runs 017 to 019, which built both levels from clean checkouts for release
1.1, rebuilt release 1.0's layout byte for byte once more, with the same figures and verdict.

**The design is not signed off.** The sign-off command ends `SIGNOFF OPEN`: 28 checks pass, and
one is open on its row in `signoff/pending`:

| Pending row | Figure | Cause |
|---|---|---|
| `jaufen_ifm:routing` (`tool:`) | 64 nets above Metal5 | The chip's 64 signal ports are its bond pads, whose pin shapes lie on TopMetal2, and the check counts them as signal nets. No signal wire lies above Metal5: `make check-signal-layers` stands in and passes (772,969 segments of 46,916 nets on Metal1 to Metal5). Retried with sign-off 1.6d in runs 008, 010 to 014 and 016a to 019 with the same result. |

No own check misses its target, so `signoff/pending` holds no other row for release 1.0.

## Revision B and release 1.1

Revision B adds CTRL bit 7, LOG_FREEZE: while it is 1 and the sticky loss alarm (STATUS bit 9) is
set, LOG_EN reads 0 and the logger stops, so the ring keeps the snapshots up to the alarm
(`doc/interface.rst`, "Logging stop on the loss alarm"; review rows B1 to B11 in
`doc/design_review.rst`). It is a metal-only change on the release 1.0 database: the RTL, model and
testbench changes are patches in `eco/` that make applies to a copy, the change wires 12 cells of
spare cluster 24 and routes 23 nets on Metal1 to Metal3 only, and it has its own sign-off
configuration, `signoff/jaufen_ifm_eco1.toml`, with the same locked limits and a frozen table
(`runs/015_revision_b_eco.rst`).

<img src="doc/images/revb_spare_map.png" alt="Spare map of revision B" width="360">

The spare map of revision B's hand-off (`make handoff` on run 019's build): the 77 clusters with their
250 um reach, and the 12 spares of cluster 24 that the change uses, near the register file.

Release 1.1 is release 1.0 with revision B. **It is declared from run 019**
(`runs/017_release_1_1.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
4ab84ff with an empty `build/`, which built release 1.0 to its filled GDS and signed it off, then
applied the change to that database, built revision B to its filled GDS and signed it off, with
every own check of both levels, and ended with exit 0 and these two lines:

    jaufen_ifm: SIGNOFF OPEN jaufen_ifm (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks pass
    jaufen_ifm_eco1: SIGNOFF OPEN jaufen_ifm_eco1 (not signed off): 27 passed; open: equiv, routing, goals; not applicable: rebuilt, levels, faults, record; own checks pass

`make handoff` on that build wrote both levels' views (below). Runs 017 (13388b0) and 018
(1d4f4e9), the same from clean checkouts, gave the same layouts, figures and verdicts with fewer
own checks: 017 had neither the count of rerouted nets nor revision B's equivalence proof among
them, and 018 not the proof, which ran by hand on its build (exit 0). The commits since 4ab84ff
change documents and the number of searches that `make equiv` gives its first proof, which `make
signoff` does not run.

**Revision B is not signed off.** Its command ends `SIGNOFF OPEN`: 27 checks pass, and three are
open on their rows in `signoff/pending`, each a `tool:` row with an own check in its place; all 15
own checks pass. Each row was tried again in runs 017 to 019, with the same result.

| Pending row (revision B) | Figure | Cause |
|---|---|---|
| `jaufen_ifm_eco1:routing` (`tool:`) | 64 nets above Metal5 | The same bond pads as at release 1.0; `make check-signal-layers` passes on revision B's DEF. |
| `jaufen_ifm_eco1:equiv:registers` (`tool:`) | 10 of 5,215 registers undecided | The pilot detector's product registers, whose multiplier the synthesis of the patched RTL built differently from release 1.0's; the command gives up on them at patience 2 and 6. `make eco-equiv` proves revision B's routed netlist equal to the synthesized patched RTL and stands in; the command's `rtl` check passes on the same netlist. |
| `jaufen_ifm_eco1:goals:nets_rerouted` (`tool:`) | 24 against 23 predicted | Exactly the change's 23 nets differ between the two final DEFs; the command's 24th is the metal fill, which belongs to no net: with release 1.0's fill put back in revision B's DEF it reads 23. `make check-rerouted` stands in and passes (23 nets, all on the change's list, no supply net changed). |

### Revision B targets

Figures from run 019 unless a row names another source; runs 015, 016b, 017 and 018 gave the same layout and figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off `goals`, `frozen` |
| Placement, base layers, ports, pins, pin order, outline, clock tree | those of release 1.0 | unchanged | sign-off `frozen` |
| Masks | Metal1 to Metal3 with Via1 and Via2; every other drawn layer unchanged | Metal1, Via1, Metal2, Via2, Metal3 changed (8 of the 57 layer and datatype pairs, fill included); the other 49 equal shape for shape | sign-off `frozen`, `make check-layers` |
| Nets rerouted | at most the 23 that the change predicts | 23 nets, all on the change's list, no supply net; 24 by the command, which counts the fill (pending row above) | `make check-rerouted`, sign-off `goals` |
| Start | release 1.0's final DEF and GDS | DEF md5 and all 57 GDS layer checksums match `eco/release_1.0.sums` | `make check-start` |
| Unused spares | at least 1.5% of instances, no core point over 250 um | 1,066 (2.23%), farthest point 227.4 um; 12 used | `make check-spares` on revision B |
| Test-mode capture | every scan flop as in release 1.0 | 5,206 flops equal in 8 seeds, LOG_FREEZE and the loss alarm set, a CTRL read loading | `make check-capture` |
| Equivalence | routed netlist equal to the synthesized patched RTL | equal (settled mode, scan_en at 0) | `make eco-equiv` |
| Untested faults | stated | 42 stuck-at faults on the hold path and the new flop's read-back, by the plan's rule (no ATPG run) | `runs/015_revision_b_eco.rst` |
| Every release 1.0 target | as in the table below | met with release 1.0's figures: setup +0.201 ns, hold +0.052 ns, +0.029 and +0.071 ns with the fill, 163.84 mW on the window (54.43 mW over the whole run), IR 0.324% and 0.301% at 1.25x on the window (0.242% and 0.219% over the whole run), worst current 0.539 of its limit (run 020), clock insertion 2.653 to 3.014 ns and skew 0.362 ns, decap 6.45%, DRC, LVS and antenna clean; 39,631 cells from the patched RTL; bench 12 entries (release 1.0's eight, and four that hold revision B's six runs), coverage 98.90% lines and 97.20% branches, mutants 28 of 30 and 20 of 20 | sign-off and own checks on revision B |

## Revision C: releases 2.0, 2.1 and 2.2

Revision C is a full-layer revision that recovers output pad and clock power: the fast outputs on
`sg13g2_IOPadOut16mA`, clock gates inferred in synthesis, each spare cluster's flops behind a gate
of the cluster, and a clock tree built for power (`doc/plan.rst`, "Revision C"; review rows C1 to
C4; `runs/021_revision_c.rst`). Release 2.0 has revision B's function; releases 2.1 and 2.2 add
the TLM_RX_EN change and the TopMetal2 ring below. Revision C is signed off as level
`jaufen_ifm_revc` (`signoff/jaufen_ifm_revc.toml`); `make revc-NAME` builds release 2.2 in
`build/revc`.

Release 2.0 is revision C's first layout, declared from run 025 (`make signoff` of all three levels
at commit c376817): SIGNOFF OPEN with 28 checks passed and only the bond-pad `routing` row open,
133.07 mW on the window, core 39.37 mW and setup +0.202 ns.

Release 2.1 is revision C's second layout (review rows C5 to C8; `runs/026_revision_c_second_layout.rst`):

- TLM_RX_EN at 0 clears the inbound bit timer and deframer, so a frame cut by a clear is dropped
  and the next one is received whole (`eco/tlm_rx_en_*.patch`, with the bench run
  `telemetry_rx_en`, which fails without the RTL patch).
- The core ring is TopMetal2 on all four sides, with a strap pair at every pad, and the floorplan
  check reads the layer of each side.
- The clock-tree hook ends with the functional constraints loaded, so the SDC saved with every
  stage from the tree on is the `func` mode's; it also makes room on a full data leaf for the
  forwarded clocks (run 026 failed sign-off's fanout limit of 8 on one leaf).
- The hand-off timing models and SPEF read the platform's cell Liberty and leave the 64 port nets
  out, as the flow's timing does.

Release 2.1 was declared from run 028: `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of commit 25777b8, exit 0, SIGNOFF OPEN with only `routing` open and 12 of 12 own checks passed.
Runs 026 and 027 failed on the clock-tree hook's handling of a full data leaf
(`runs/026_revision_c_second_layout.rst`).

Release 2.2 is release 2.1 with one clock-tree buffer less (review row C9;
`runs/029_release_2_1_probes.rst`). The tree builder gave the DAC clock forwarder's select pin a
leaf of its own, and the hook's move of that pin to the leaf of its data flops left the leaf's
buffer toggling with no load in releases 2.0 and 2.1. The hook now removes such a buffer, and the
own check `check-tree-loads` fails on release 2.1's netlist and passes on release 2.2's.

**Release 2.2 is declared from run 029**: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 3c44f77 with an empty `build/`, 15:57 to 17:40, which built revision C from its
synthesis to its filled GDS, signed it off with that commit's 12 own checks, and ended with exit 0
and this line:

    jaufen_ifm_revc: SIGNOFF OPEN jaufen_ifm_revc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; own checks pass

`check-tree-loads` was added after that commit; `make signoff SIGNOFF_REUSE=1` at 5ebb199 on run
029's build ran all 13 own checks on it again, and all passed with the same figures. `make handoff`
on that build wrote all 13 views. The commits after 3c44f77 change documents and own checks only.

**Release 2.2 is not signed off by the command**: it passes every check but `routing`, the same
bond-pad `tool:` row as at the other levels (`jaufen_ifm_revc:routing` in `signoff/pending`), with
`make check-signal-layers` in its place (767,287 segments of 46,189 nets, all on Metal1 to Metal5).
All 13 own checks pass and its three locked goals are met.

| Target | Limit | Release 2.2 (run 029) | Release 2.1 (run 028) |
|---|---|---|---|
| `power_mw` on the window | at most 140.0 mW | 132.81 mW (pads 93.68 mW) | 132.82 mW (pads 93.68 mW) |
| Core power | at most 42.0 mW | 39.12 mW | 39.14 mW |
| Setup slack | at least 0.10 ns | +0.205 ns (`uart_tx`, func and bist, slow); hold +0.070 ns (a history bank's scan input, fast) | +0.205 ns (`uart_tx`); hold +0.077 ns |
| Timing with the fill | closes in every mode and corner | setup +0.203 ns (bist, slow), hold +0.101 ns (bist, fast) | +0.203 ns, +0.099 ns |
| Clock tree | at most 900 cells and 5.0 mW; insertion 3.5 ns, skew 0.6 ns | 1,047 cells (**missed**), each with a load, 4.82 mW; 2.069 to 2.632 ns, skew 0.564 ns with the spare flops | 1,048 cells, one without a load, 4.82 mW; 2.069 to 2.626 ns, 0.557 ns |
| Core ring | TopMetal2 | TopMetal2 on all four sides | the same |
| Static IR drop | 2% at 1.25x | VDD 0.317%, VSS 0.283% (0.254% and 0.226% at 1x) | 0.316%, 0.286% |
| Current density at 1.25x | 1 | 0.489 (Metal1 cell pins) | 0.350 |
| Utilization (freeze definition) | 52% on release 1.0's outline | 51.98% (54.33% routed) | the same |
| Decap, spares | 6%; 1.5% and 250 um | 6.42%; 1,155 (2.46%), 225.6 um | the same |
| Scan, reset from X, floorplan | every chain and inferred gate; known outputs | 5,207 flops on 8 chains shifted; 3 of 3 designs; 0 faults | the same |
| Equivalence | RTL, synthesis and placement equal | both proofs passed | both proofs passed |
| Bench | every run passes; coverage 90%; mutants | 12 runs with `telemetry_rx_en`, all pass; 98.90% lines, 97.20% branches; 28 of 30 and 20 of 20; the receive-band saturation run passes on its RTL (run 030) | the same |

Power by group on the window, `make revc-power-groups` on run 029: pad switching 82.46 mW, pad
internal 11.22, flops clocked every cycle 18.91, gated flops 1.28, tree 4.82 in 1,047 cells, spare
flops and their gates 0.11, and the other clock gates, the SRAMs and the logic 14.01.

The setup margin of the ECO's slow functional round is 0.25 ns for revision C, where release 1.0
keeps 0.08 ns: in run 024 revision C's fill cost its worst path 0.141 ns and left it 24 ps short
(`runs/021_revision_c.rst`, "Setup margin for the fill"). The trial ECO on a gated spare flop
(`make revc-spare-gate-trial`) passed on release 2.2's layout (run 029's database): the opened
flops clocked at 2.129 ns, inside 2.046 to 2.600 ns and 0.554 ns of skew, with the tree's cells and
sinks unchanged and no router marker counted. It passed on releases 2.0 and 2.1 too, and failed
on run 027's layout on that layout's skew (0.607 ns) (`runs/029_release_2_1_probes.rst`).

## Targets and results

Figures from run 014a unless a row names another source; runs 012, 013 and 016a gave the same ones.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample clock | 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | met in `func`, `shift` and `bist` at every corner: +0.201 ns worst (`uart_tx` output, func, slow), +0.258 ns register to register | sign-off `slack` |
| Hold | 50 ps uncertainty | met in every mode and corner: +0.052 ns worst (tilt table data pin, func, fast) | sign-off `slack` |
| Timing with the fill | closes on the filled database | +0.029 ns setup, +0.071 ns hold with every metal fill shape, the router's extraction | `make check-fill-timing` |
| Asynchronous outputs (`irq`, `alarm_n`, `uart_tx`) | 5 ns from register to pin | met, +0.201 ns | sign-off `slack` |
| Throughput | 1000 samples per 1000 cycles at `mrx_data` and `dac_data` | 1000 and 1000 | bench `workload`, sign-off `goals` |
| Power | none | 163.84 mW on the workload's steady-state window (pads 119.82 mW, core 44.02 mW; run 020); 54.43 mW counted over the whole workload run, the basis of runs 008 to 019, which is mostly table loads over SPI | sign-off `power` |
| Outline | die at most 6,890,625 um2, fixed at RTL freeze | 2,625 um square, core 1,898.9 x 1,897.6 um | sign-off `goals`, `make check-floorplan` |
| Core utilization | 52% as defined at RTL freeze | 52.03% (synthesized cells with the scan swap, plus macros, over the core); 54.53% routed, with tree, repair, spare and decap cells | `make check-utilization` |
| Insertion delay from the pad | at most 3.5 ns | 2.653 to 3.014 ns | `make check-clock`, extracted wires |
| Clock skew | at most 0.6 ns | 0.361 ns | `make check-clock` |
| Clock-pin slew | at most 150 ps at the typical corner | 55 ps | sign-off `clocks` |
| Port budgets (ADC, DAC, modem, SPI) | as locked | met, port skew within its bars | sign-off `slack`, `clocks` |
| Pin slew and load | Liberty limits | met (28 of 28) | sign-off `electrical` |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; sign-off `routing` open (above) | `make check-signal-layers` |
| Core ring layer | TopMetal2 | **missed**: TopMetal1 on the west and east sides, TopMetal2 on the north and south; the floorplan check of that commit did not read the ring's layers. Releases 1.1 and 2.0 have the same ring; releases 2.1 and 2.2 have TopMetal2 on every side | `make check-floorplan` of releases 2.1 and 2.2 |
| Static IR drop | 2% a rail at 1.25 times the workload (1.6% at 1x) | on the window (run 020): VDD 0.259%, VSS 0.241% at 1x; 0.324% and 0.301% at 1.25x. Over the whole run: 0.194% and 0.176%; 0.242% and 0.219% | sign-off `ir`, `make check-ir` |
| Current density | technology LEF limits at 1.25 times the workload | 0.539 of the limit at worst on the window (run 020), 0.356 over the whole run (Metal1 cell pins) | `make check-current-density` |
| Decap | at least 6% of standard-cell area | 6.45% | `make check-decap` |
| Spares | at least 1.5% of instances, no core point over 250 um | 2.26%, 77 clusters, farthest point 227.4 um | `make check-spares` |
| Antenna, LVS | clean | clean (LVS 25 of 25 with the fill) | sign-off `antenna`, `lvs` |
| DRC | clean | clean: main, well and density decks, 591 rules, 0 markers; with the kit's extra rules (run 014b), 863 rules, 0 markers; 1,099 uncounted markers where the bond pads meet their I/O cells | sign-off `drc`; `make drc-extra` |
| Cells | about 32,000 | 39,572 after synthesis with six canceller taps | sign-off `size` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.89% and 97.18%; 28 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Self-test | passes, and reports a planted fault | passes; with planted faults it reports exactly the faulty macros (0x53, then 0xAC), on the RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Scan shift, reset from X | every chain, no unknown output | 5,206 flops on 8 chains shifted; RTL and both netlists known after reset | `make check-scan`, `make check-reset-x` |

## Closed and open

Closed:

- Specification, interface, design review and integration notes (`doc/`); bit-exact model and
  cases; the whole RTL with `CANCEL_TAPS` = 6; the self-checking testbench with eight runs, one of
  which plants memory faults for the self-test.
- Constraints for `func`, `shift` and `bist`; synthesis, fixed outline, pad ring, power grid,
  scan, placement, clock tree, routing, ECO, fill and GDS, rebuilt from a clean checkout by
  `make signoff`, which then runs the sign-off command and every own check.
- RTL freeze at commit 3229a92, with one later change (the SPI idle flag, fa5e90d) for a sign-off
  report; the outline and the utilization definition (`doc/plan.rst`, "RTL freeze").
- Timing on the filled database (runs 011 to 014a): the fill is written into a copy of the routed
  database, and every mode closes with it at both corners.
- Hand-off views (`make handoff`, below) and their excerpts in `doc/handoff_excerpts`.
- The kit's extra design rules on the final GDS (run 014b, `make drc-extra`): 863 rules, no
  marker, so nothing needed a fix.
- Revision B: specification, review rows, RTL, model and testbench patches, the metal-only change
  on the release database, its sign-off configuration and own checks (start checksums, layer
  comparison, capture simulation, equivalence proof, rerouted nets, each seen to fail on a bad
  input), its bench in CI, and its hand-off views.
- Release 1.1, declared from run 019: one clean `make signoff` that rebuilt and signed off both
  levels, with every own check, and `make handoff` on its build.
- Power, IR and current density of releases 1.0 and 1.1 on the steady-state window (run 020).
- `make eco-equiv-bad` fails on a real difference (read-back moved to bit 6) with exit 1 at `spi_miso`.
- Revision C and release 2.0, declared from run 025: 16 mA pads on the fast outputs, inferred clock
  gates, gated spare clusters and a tree built for power; 133.07 mW on the window, core 39.37 mW and
  setup +0.202 ns against the three locked goals; every own check of release 1.0 passes on it, the
  filled-database timing at +0.178 ns; the trial ECO on a gated spare flop; `make power-groups`;
  its hand-off views.
- Release 2.1's mends: the TLM_RX_EN mend with its bench run, the core ring on TopMetal2 on every
  side with the floorplan check of each side's layer, the functional constraints saved from the
  clock tree on, room for the forwarded clocks within the fanout limit, and the hand-off views
  built as the signed-off timing is; IR drop and current density measured on the new grid (runs
  026 to 028). Release 2.1 was declared from run 028, and `make handoff` wrote its views.
- Release 2.2: the clock-tree hook removes a tree buffer that the forwarder's move leaves without
  a load, and the own check `check-tree-loads` fails on release 2.1's netlist and passes on release
  2.2's; declared from run 029, with its hand-off views; the trial ECO on a gated spare flop passes
  on its layout and on release 2.1's; every `tool:` row tried again (`runs/029_release_2_1_probes.rst`).
- Receive-band saturation (`make check-band-edges`, a CI step): `scripts/band_edges_tb.sv` replays
  `tests/band_edges`, written by `model/gen_band_edges.py`, in which the ADC puts the receive
  filter's rounded sum on both sides of both 12-bit limits (2046 to 2049 and -2047 to -2050, each
  at both ends of its rounding interval) and at its largest and smallest values, and compares
  `mrx_data` with the model in every cycle. It passes in all 1,280 cycles on revision C's RTL at the
  chip's pins, on `ifm_core` built with 10 canceller taps, and on release 1.0's RTL; `make
  check-band-edges-bad` fails as it must with the upper limit moved from 2047 to 2048 (`mrx_data`
  0x800 where 0x7ff is due), with the lower one moved from -2048 to -2049, and with no vectors
  (`runs/030_band_edges.rst`).
- The first equivalence proof of `make equiv` proves on one thread in about 75 s every time, five
  runs in a row and more (`runs/021_revision_c.rst`, "The first equivalence proof, ended every
  time"), and CI runs it as a step like the others.

Open:

- Revision C's tree has 1,047 cells in run 029 against the plan's budget of 900 (its power, 4.82 mW,
  is within its 5.0 mW budget). The builder keeps its branch cells at a low fanout: in release 2.1,
  86 of its 214 branch cells drove a single load, 48 of them `sg13g2_buf_1`, and 44 of them lie on
  the branches behind the modem clock mux and the history banks' read gates (record 029); no run
  tried a tree without them. 8 of the 36 inferred clock gates drive 4 to 7 flops, where synthesis splits
  an enable's set of at least 8 bits.
- The current-density figure is 0.489 in run 029, 0.350 in run 028 and 0.519 in run 027, each at a
  Metal1 cell pin on the VSS rail in the first row above history bank 2, where the rail carries
  current between its via stacks rather than from the cells beside it; what moves it from layout to
  layout was not isolated.
- The first equivalence proof now steers a heuristic search by leaving one synthesis stage out of
  its ladder; a synthesis that shapes its stages otherwise could bring the undecided bits back,
  which would show as a failed proof.
- Sign-off `routing` at all three levels, and revision B's `equiv` and `nets_rerouted` rows, above:
  all five are the command's (`tool:` rows), each with an own check in its place. All five were
  tried again with the command as installed (1.6d): release 2.1's on run 028's build, the others on
  release 1.0's and revision B's layouts rebuilt at 818b541 byte for byte; each gave the same
  result (`runs/029_release_2_1_probes.rst`).
- The cell count is 39,572 against about 32,000, with the canceller at its minimum of six taps;
  the fixed diplexer, equalizer and pilot detectors make most of it (`doc/plan.rst`), and nothing
  was cut or added to move it.
- The flow's own extraction reads 2.8% more wire capacitance than sign-off's with the same rules,
  so its setup slack lies up to 72 ps under sign-off's (run 011). The filled-database timing leaves
  out the Activ and GatPoly fill and any model of floating metal.
- The layout tool's extraction puts 1.5 pF on each pad's bond-side pin, which the sign-off
  extraction does not see; the flow's timing and the hand-off SPEF leave the 64 port nets out
  (`flow/wire_parasitics.tcl`), where sign-off sees about 0.2 pF on each.
- No run of the top-level testbench takes a diplexer band to its limit: the bit-exact cases keep
  the receive band within -721 to 715, the telemetry band within -349 to 356 and the leakage band
  within -701 to 702 (`python3 model/band_peaks.py`, record 030), and the bench's probe impulse
  and half-rate tone reach about 983 and 1024 on the receive band. `check-band-edges` tests the
  receive band's limits alone; the telemetry and leakage bands, limited by the same function, are
  taken to their limits by no test.
- Bench weaknesses: a fault that moves a pilot detector's quadrature sum by less than one step of
  its dump, or only the lowest bit of the smaller of I and Q, reaches no port; the looped carrier
  is compared with the bench's own evaluation of the plan's formula, not with the model's output;
  the planted memory faults are stuck-at faults only. Three mutants survive; the plan's
  verification notes give for each why no port or register can show it.
- The run `telemetry_rx_en`: its second cut is placed by the loop's latency of about 1.2 bit
  times and checked only by when the write lands, so a changed latency could move it and leave the
  header register's clear untested; no run shows whether the bit timer is cleared, since the timer
  takes the preamble's first edge anyway; the model does not hold the byte that the UART
  transmitter has already fetched when TLM_RX_EN falls.
- The bench holds `rst_n` at 0 from time zero. In a two-state simulation with a random start the
  edge-triggered resets then never fire until a clock edge, so the SPI domain, which has no clock
  during reset, keeps its random state: the `spi` run failed at its first read with two of three
  seeds (random start of the chip alone). With a falling `rst_n` edge after time zero, four seeds
  passed. The sign-off command's runs start from ones, and the reset-from-X check from unknowns, so
  neither shows it; silicon follows the reset level.
- The current-density check judges metal that no shape of the layout holds (via-stack landings,
  pad metal) at the layer's minimum width.
- Revision B's bench: LOG_FREEZE reading 0 in test mode cannot be seen at the pins, since the host
  interface does not work in test mode (the capture simulation shows it at gate level); the
  test-mode phase switches `test_mode` in mid-run, which the interface note takes as static; the
  first cycle of the hold is pinned at the logger, while CTRL reads show it only within the read's
  window; the alarms come from writing the threshold register with idle inputs, not from a pilot
  drop; a STATUS clear in the same cycle as a single alarm event is not tested.
- Revision B: the scratch route takes a branch's join from the old pin nearest to the new one, and
  LOG_EN's nearest pin (`_56755_/A2`) is left out by name after its landing broke a spacing rule
  (run 015); a change to other nets may meet the same at other pins. No ATPG was run on the change,
  so its untested-fault count is by rule, not by fault simulation.

## Hand-off views

`make handoff` writes release 2.2's views into `build/handoff_revc/`, from the final database and
the filled GDS, without rerunning a stage: the filled GDS with pad ring and seal ring; the routed netlist with and without
supply pins; a LEF abstract; Liberty models and SPEF at the slow, typical and fast corners (the
SPEF's capacitance scaled as sign-off scales it); one flattened SDC per mode; the pin list of the
84 pads; the spare-cell list and map; the IR reports and voltage maps of each rail; the timing
reports of the filled database; and a manifest with each view's size, checksum, run and commit.
None of them is committed; excerpts are in `doc/handoff_excerpts/revc`, and `doc/integration.rst`
describes their use. The pin list carries the 16 mA pads, and the spare list the spare clusters'
clock gates. The timing models read the platform's standard-cell Liberty and the SPEF leaves out
the 64 port nets, as the flow's timing does. At commit 818b541 `make handoff` also writes release
1.0's views into `build/handoff` and revision B's into `build/handoff_revb`, with the 12 spares
that it used marked.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ifm_pkg.sv` is generated by `model/filter_design.py` |
| `views/` | Liberty and model of the kit's bond pad, which ships without them |
| `tb/` | the self-checking top-level testbench and the SRAM models in which it plants faults |
| `model/` | the bit-exact Python model, the generators of the testbench cases and of the receive-band saturation vectors, and `band_peaks.py`, which prints each case's band extremes |
| `tests/cases/` | generated bit-exact cases (stimulus and expected outputs) |
| `tests/band_edges/` | generated receive-band saturation vectors, replayed by `scripts/band_edges_tb.sv` |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing and finishing scripts and settings, and revision B's spare connection, scratch route and database steps (`eco_revb_*.tcl`) |
| `scripts/` | the project's own checks (floorplan rules, reset from X, scan shift, receive-band saturation, clock insertion, utilization, decap, spares, IR margin, current density, filled-database timing), revision B's wire splice and fill (`eco_wires.py`, `eco_fill.py`) and its checks (start checksums, layer comparison, capture simulation), the summary of `make signoff` and the hand-off reports |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | the plan (specification, floorplan, clocking, budgets), the interface, the design review, the integration notes and the hand-off excerpts |
| `eco/` | revision B's patches to the RTL, model and testbench, revision C's TLM_RX_EN patches (`tlm_rx_en_*`), release 1.0's layout checksums, and the make rules of revision B's start and layer checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The test command, which CI runs, is:

    bash .ci/run

It needs the installed sign-off command (`signoff`), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, KLayout and Python 3 with NumPy. It regenerates the bit-exact cases and
the receive-band saturation vectors and compares them with the committed ones, runs the sign-off
command's lock, design and bench checks on revision C's patched copy (`make bench-revc`), runs the
receive-band saturation bench and its bad inputs (`make check-band-edges`,
`make check-band-edges-bad`), synthesizes and places revision C, runs the reset
and scan simulations, proves the synthesized and placed netlists equal to the RTL, runs the
sign-off command's early checks on the placed DEF, and holds the placed design to the floorplan
and scan rules. It prints `N passed, N failed` at the end; on a clean checkout of commit aac7276
with an empty HOME it printed 10 passed, 0 failed in 7 minutes (run 030).

`make revc-place`, `make revc-cts`, `make revc-route`, `make revc-finish` run revision C's flow
stage by stage; each stage saves a DEF in `build/revc/flow/def/`. `build/` may be a link to a cache
folder. `make signoff` builds revision C from its synthesis to its filled GDS in `build/revc`, runs
the command on `signoff/jaufen_ifm_revc.toml` into `build/signoff_revc` and release 1.0's own checks
with the equivalence proofs into `build/signoff_checks_revc`, and ends with one line per check and
the level's verdict line. It fails on any failed check that `signoff/pending` does not list. Add
`SIGNOFF_ARGS=--record` to record the figures in `runs/signoff.csv`. Run 028 took 91 minutes, most of it in the
command (79 minutes). `make handoff` follows it. Both first run `make python-packages`, which installs NumPy and matplotlib from PyPI
where they are missing. The targets without the `revc-` prefix run the same flow on release 1.0's
RTL and pin table; at commits after 818b541 they no longer give release 1.0's layout, because the
power grid and the clock-tree hook changed. `make drc-extra` runs the design-rule check alone with
the kit's extra rules, which the other runs leave out at this size; on 8 cores it took 2 h 52 min
on release 1.0 in run 014b. `make bench-revc` runs revision C's bench, coverage and mutants alone.
`tools/README.rst` names the tools that each step runs, with their versions.
