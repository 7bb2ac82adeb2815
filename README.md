# Jaufen-IFM

Jaufen-IFM is the single-coax IF multiplexer and cable-slope equalizer of a split-mount radio's
indoor unit, in IHP SG13G2 at a 100 MHz sample clock. It sits between the modem ASIC and the coax
to the outdoor unit: a sign-error LMS canceller removes our own transmit leakage from the ADC
stream, a fixed diplexer splits the receive, telemetry and leakage bands, two pilot detectors
measure cable loss and tilt, the tilt selects coefficients for a slope equalizer and the loss sets
the AGC, and an on-off keyed telemetry carrier from a UART is added to the modem's transmit
samples before the DAC. Eight SRAMs hold the snapshot history, the tilt tables and the telemetry
frames, and a memory self-test runs through their BIST ports. The chip is one flat level with an
84-pad ring.

![Routed layout](doc/images/layout_routed.png)

The picture is the routed design of run 010 (`make picture` on the final DEF): the pad ring, the
four history banks in one column in the east half, the tilt tables west of centre, the telemetry
buffers in the south and the logic in the west half.

## Targets and results

Figures come from commit 221436b (layout of commit 69c6378) and the whole sign-off run 010 on it,
except where a row names another run. **The design is not signed off.**

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample clock | 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | met in `func`, `shift` and `bist` at every corner: +0.023 ns worst (release of `rst_n` into the SPI side, func, slow) | sign-off `slack`, run 010 |
| Hold | 50 ps uncertainty | met in every mode and corner: +0.049 ns worst (tilt table data pin, func, fast) | sign-off `slack`, run 010 |
| Power | none | 54.4 mW on the bench's workload | sign-off `power`, run 010 |
| Asynchronous outputs (`irq`, `alarm_n`, `uart_tx`) | 5 ns from register to pin | met | sign-off `slack`, run 010 |
| Throughput | 1000 samples per 1000 cycles at `mrx_data` and `dac_data` | 1000 and 1000 | bench `workload`, sign-off `goals` |
| Insertion delay from the pad | at most 3.5 ns | 2.588 to 2.904 ns | `make check-clock`, extracted wires, run 010 |
| Clock skew | at most 0.6 ns | 0.316 ns | `make check-clock`, run 010 |
| Clock-pin slew | at most 150 ps at the typical corner | met on every pin | sign-off `clocks`, run 010 |
| Port budgets (ADC, DAC, modem, SPI) | as locked | met | sign-off `slack`, run 010 |
| Pin slew and load | Liberty limits | met (28 of 28) | sign-off `electrical`, run 010 |
| Core utilization | 52% sizes the outline | 52.0% at the floorplan; 54.64% after tree, repair, spares and decap | floorplan; `make check-utilization`, run 010 |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; the bond-pad ports on TopMetal2 fail sign-off `routing` | `make check-signal-layers`; run 010 |
| Static IR drop | 2% a rail at 1.25 times the workload (1.6% at 1x) | VDD 0.194%, VSS 0.175% at 1x; 0.242% and 0.219% at 1.25x | sign-off `ir`, `make check-ir`, run 010 |
| Decap | at least 6% of standard-cell area | 6.42% | `make check-decap`, run 010 |
| Spares | at least 1.5% of instances, no core point over 250 um | 2.23%, 77 clusters, farthest point 227.4 um | `make check-spares`, run 010 |
| Antenna, LVS | clean | clean (LVS 25 of 25 with the fill) | sign-off `antenna`, `lvs`, run 010 |
| DRC | clean | clean: front, back, well and density decks; 1,099 uncounted markers where the bond pads meet their I/O cells | sign-off `drc`, run 010 |
| Cells | about 32,000 | 39,572 after synthesis with six canceller taps | sign-off `size`, run 008 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | coverage passes; 28 of 30 and 19 of 20 | sign-off `coverage` and `mutants`, run 010 |
| Self-test on the final netlist | passes | passes (sign-off `gatesim` of run `bist`) | run 010 |
| Scan shift, reset from X | every chain, no unknown output | pass on the final netlist | `make check-scan`, `make check-reset-x`, run 010 |

## State

Closed:

- Specification, interface and design review (`doc/`); bit-exact model and cases; the whole RTL
  with `CANCEL_TAPS` = 6; the self-checking testbench with seven runs.
- Constraints for `func`, `shift` and `bist`; synthesis, floorplan, pad ring, power grid, scan
  swap and stitch, placement, clock tree, routing, ECO, fill and GDS; CI through placement with
  equivalence, early sign-off and the floorplan and scan rules.
- RTL freeze at commit 3229a92, with one later change (the SPI idle flag, fa5e90d) for a sign-off
  report (`doc/plan.rst`, "RTL freeze").
- The core supply pads sit on VDD and VSS and are strapped to the core ring at every pad slot;
  every rail of the core grid is fed.
- Whole sign-off runs 008 and 010 in every mode at every corner. In run 010 every check passes
  but `routing` (a fault of the command, below): `SIGNOFF OPEN`, 28 passed. Its figures are in
  `runs/signoff.csv`, written by that run with `--record`.
- Hand-off views (`make handoff`).

Open (each row that sign-off reads is in `signoff/pending`):

- Sign-off `routing` counts the bond pads' TopMetal2 port shapes as signal wiring (listed as a
  fault of the command; `scripts/check_signal_layers.py` stands in). Retried with sign-off 1.6d.
- Mutant survivors: the low pilot's sine register without reset and history bank 3's clock-gate
  enable stuck at 1 make no difference at the pins; `rd_seen_q` without reset is masked by the
  reset guard. The prover left the first and the last undecided.
- Bench weaknesses: pilot levels are log2 in eighths, so a small arithmetic fault passes unless it
  crosses a step; the looped telemetry carrier is decoded by the chip's own demodulator, not
  compared sample by sample; no test injects a memory fault for the self-test; outputs are
  checked idle only from three cycles after a DP_RST write.
- The layout tool's extraction puts 1.5 pF on each pad's bond-side pin, which the sign-off
  extraction does not see; the flow leaves the port nets out of its timing
  (`flow/wire_parasitics.tcl`). The fill lives only in the GDS, so neither the flow's timing nor
  sign-off's sees its coupling.
- Core utilization ends at 54.64% against the 52% that sized the outline.
- The cell count is 39,572 against about 32,000 with the canceller at its minimum of six taps;
  the fixed diplexer, equalizer and pilot detectors make most of it (`doc/plan.rst`), and nothing
  was cut or added to move it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ifm_pkg.sv` is generated by `model/filter_design.py` |
| `views/` | Liberty and model of the kit's bond pad, which ships without them |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python model and the generator of the testbench cases |
| `tests/cases/` | generated bit-exact cases (stimulus and expected outputs) |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree, routing and finishing scripts and settings |
| `scripts/` | the project's own checks (floorplan rules, reset from X, scan shift, clock insertion, utilization, decap, spares, IR margin) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | the plan (specification, floorplan, clocking, budgets), the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The test command, which CI runs, is:

    bash .ci/run

It needs the installed sign-off command (`signoff`), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, KLayout and Python 3 with NumPy. It regenerates the bit-exact cases and
compares them with the committed ones, runs the sign-off command's lock, design and bench checks,
synthesizes and places the chip, runs the reset and scan simulations, proves the placed netlist
equal to the RTL, runs the sign-off command's early checks on the placed DEF, and holds the
placed design to the floorplan and scan rules. It prints `N passed, N failed` at the end; on a
clean clone at commit 61743d5 it took 18 minutes, 14 of them in the bench, coverage and mutant checks.

`make place`, `make cts`, `make route`, `make finish` and `make signoff` run the flow stage by
stage; each stage saves a DEF in `build/flow/def/`. `build/` may be a link to a cache folder.
`make handoff` writes the hand-off views of the finished layout into `build/handoff/` without
rerunning a stage: the GDS, the routed netlist with and without supply pins, a LEF abstract,
Liberty models and SPEF for the slow, typical and fast corners, and one flattened SDC for each mode.
