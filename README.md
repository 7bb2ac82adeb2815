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

The picture is the routed design of the first layout pass (`make picture` on the final DEF): the
pad ring, the four history banks in one column in the east half, the tilt tables west of
centre, the telemetry buffers in the south and the logic in the west half.

## Targets and results

Figures come from the runs in `runs/` on commit e314931 (layout pass 004 and the whole
sign-off run 005), except where a row names another run. **The design is not signed off.**

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample clock | 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | all register paths met in `func`, `shift`, `bist` at slow and fast; `irq`, `alarm_n`, `uart_tx` miss output setup by up to 1.58 ns | sign-off `slack`, run 005 |
| Hold | 50 ps uncertainty, fast corner | met in every mode (flow: +0.033 ns worst) | sign-off `slack`, run 005; run 004 |
| Throughput | 1000 samples per 1000 cycles at `mrx_data` and `dac_data` | 1000 and 1000 | bench `workload`, sign-off `goals` figures |
| Insertion delay from the pad | at most 3.5 ns | 1.976 to 2.282 ns | `make check-clock`, final DEF, run 004 |
| Clock skew | at most 0.6 ns | 0.307 ns | `make check-clock`, run 004 |
| Clock-pin slew | at most 150 ps at the typical corner | 160.9 ps at 4 of 5,438 pins | sign-off `clocks`, run 005 |
| Port budgets (ADC, DAC, modem, SPI) | as locked | met | sign-off `slack`, run 005 |
| Core utilization | 52% sizes the outline | 52.09% at the floorplan; 54.74% after tree, repair, spares and decap | floorplan; `make check-utilization` |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; the bond-pad ports on TopMetal2 fail sign-off `routing` | `make check-signal-layers`; run 005 |
| Static IR drop | 2% a rail at 1.25 times the workload (1.6% at 1x) | VDD 2.04% at 1x (2.55% at 1.25x) | sign-off `ir`, run 005 |
| Decap | at least 6% of standard-cell area | 6.44% | `make check-decap`, run 004 |
| Spares | at least 1.5% of instances, no core point over 250 um | 2.22%, 76 clusters, farthest point 227.6 um | `make check-spares`, run 004 |
| Antenna, DRC, LVS | clean | antenna clean; LVS clean; DRC 30 markers, density not read | run 005 |
| Cells | about 32,000 | 38,548 logic cells with six canceller taps | run 001 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.1% and 94.6%; 26 of 30 and 17 of 20 | run 005 and the bench rerun after it |
| Self-test on the final netlist | passes | passes (sign-off `gatesim` of run `bist`) | run 005 |
| Scan shift, reset from X | every chain, no unknown output | pass on the final netlist | `make check-scan`, `make check-reset-x` |

## State

Closed:

- Specification, interface and design review (`doc/`); bit-exact model and cases; the whole RTL
  with `CANCEL_TAPS` = 6; the self-checking testbench with seven runs.
- Constraints for `func`, `shift` and `bist`; synthesis, floorplan, pad ring, power grid, scan
  swap and stitch, placement; CI through placement with equivalence, early sign-off and the
  floorplan and scan rules.
- A first full layout pass to a filled GDS with pad ring and seal ring, and a whole sign-off run
  on it in every mode, whose DRC deck did not finish.
- RTL freeze at commit 3229a92 (`doc/plan.rst`, "RTL freeze").

Open (each row is in `signoff/pending` with its figure):

- **The core supply pads are not joined to the core ring.** The pads sit on the pad ring's own
  supply nets; the grid, IR and LVS checks of the sign-off command do not see this, and the IR
  figure assumes the connection. This must be fixed in the power grid before any release.
- IR drop on VDD 2.04% against 1.6%.
- `irq`, `alarm_n` and `uart_tx` against the catch-all 5.0 ns output budget, which the output
  pad nearly fills alone; the requirements give these asynchronous outputs no budget, so we read
  the locked limit as misstating them.
- The `spi_cs_n` crossing into the register side's guard synchronizer: the 20 ns SPI input budget
  and the 10 ns limit on crossing bounds cannot both hold on that path.
- Four clock pins at 160.9 ps slew against 150 ps at the typical corner.
- DRC: 30 markers on the first GDS (via and passivation spacing and one seal-ring rule), and the
  density deck's result.
- Sign-off `routing` counts the bond pads' TopMetal2 port shapes as signal wiring (listed as a
  fault of the command; `scripts/check_signal_layers.py` stands in).
- Mutant survivors: lost resets of the pilot sine register and of the receive output register,
  a pilot cosine bit stuck at 1, an inbound UART backlog, the frame-length limit, and a memory
  clock-gate enable stuck at 1 (power only).
- Bench weaknesses: pilot levels are compared only through the history entries; the residual
  leakage power reads 0 after the quiet tail of each case; no test injects a memory fault for
  the self-test; the bench's own CPU time is about 22 s for the seven runs, but its build takes
  several minutes.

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
clean clone it took 15 minutes, 12 of them in the bench, coverage and mutant checks.

`make place`, `make cts`, `make route`, `make finish` and `make signoff` run the flow stage by
stage; each stage saves a DEF in `build/flow/def/`. `build/` may be a link to a cache folder.
