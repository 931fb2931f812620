# Sorrel-BPE

Sorrel-BPE (`sorrel_bpe`) is the uplink DMRS beam power estimator of a massive-MIMO
radio SoC, hardened as an arrayable ASAP7 macro at 1.125 GHz. Four copies abut in
a row between the beamformer and the uplink receiver. Each passes the 32-beam,
1,040-bit stream east unchanged, measures the power of the eight type 1
double-symbol DMRS codes on its eight beams over a slot, and merges its four
strongest beams per port into a report that travels east. The block holds nine
256x128 SRAMs and an AHB-Lite register file on a 400 MHz fabric clock.

![Routed layout (run r21)](doc/images/layout.png)

This is release 1.0 of the block, commit `8d35492`. Its layout is run r21, built
by `make layout` in the frozen outline of 187.7 x 236.3 um from commit `14c1f0d`
(RTL frozen at `a7955f4`), and the whole sign-off run on it gave
**SIGNOFF PASS**, the outline goal `die_area_um2` included, with the figures that
`runs/signoff.csv` holds. In a clean clone of `8d35492`, `make signoff` rebuilt
r21 byte for byte and gave SIGNOFF PASS again, the block's own checks passed,
and `make handoff` wrote the same hand-off (`runs/signoff_r21.rst`). The
commits after it add that record and rename two make targets. One planning
figure is missed: the cell count, which stands in `signoff/pending`. The
release notes are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Every figure comes from run r21 (the whole sign-off run, `runs/signoff_r21.rst`,
and the checks of `make checks handoff` on it) unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +26.2 / +172.9 / +226.9 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +14.3 / +14.9 / +6.3 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +201.7 ps at SS / +6.3 ps at FF |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk`, SS / TT / FF | <= 350 ps | 328.7 / 248.6 / 203.1 ps (with the 5% derate) |
| Clock skew, `clk`, SS / TT / FF | <= 80 ps | 55.4 / 45.2 / 39.5 ps, the early port register branch included |
| Clock-pin slew, `clk`, SS / TT / FF, func and shift | <= 60 ps | 54.7 / 42.7 / 42.3 ps in both modes |
| Clock-pin slew, `hclk`, SS / TT / FF, func and shift | <= 60 ps | 34.8 / 26.0 / 22.1 ps in both modes |
| Die area (frozen outline of r8) | <= 44,345.2 um2 | 44,345.1 um2 |
| SLVT share of cells | <= 35% | 3.6% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.52% VDD, 0.65% VSS (4.5 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 75.2 mW, estimate |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 50 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.51 / 0.35 / 0.34 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +456.3 / +76.5 ps (models), +456.8 / +76.4 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 100% / 100% |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 65,842 synthesized, 75,584 placed (**missed**) |

The hold cells fell from 4,243 in r8 to 497 in r21, and the placed cells from
79,454 to 75,584 (`runs/layout_r21_clock_hold.rst`). The worst path of each
path group is in `runs/worst_paths_r21.rst`, and the run table with the records
of the runs that decided something is in [runs/README.rst](runs/README.rst).

## Open items

- The cell count is 51% above the planned 50,000 as placed and 32% above it at
  synthesis (`runs/synthesis_first.rst`). The flops match the plan, and the
  excess lies in the inverters behind the QN-only scan flops, the slot end's
  dividers, the accumulator and the merge. The locked ceiling of 100,000 holds.
- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates. The worst hold path at FF
  (+6.3 ps) ends on an SRAM write-data pin.
- The sign-off DRC samples 92 of the die's 456 windows a run. Four further
  seeds ran on r21 and passed (`runs/drc_seeds_r21.rst`), but which windows
  the five draws share is not in the command's output.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_lane` and `bpe_power` repeats in shape; the RTL
  was frozen before it could be folded.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, sign-off of lock, design, bench, mutants and coverage, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test. A fresh clone of commit `1148ee6` ran it in 13 minutes with an empty HOME |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make signoff` | The whole sign-off, then the block's own checks and views |
| `make checks` | Clock tree with clock-pin slew and its bad-input test, SLVT share, scan shift and four-state checks |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and stand-alone func and shift SDC at SS, TT and FF, the model, pair and SDC check reports and a MANIFEST in `build/handoff/` |
| `make test-check-handoff-sdc test-check-pair-edges` | The hand-off SDC and pair checks, each seen to fail on a bad input |
| `make worst-paths hold-cells` | Worst path of each path group, and the hold cells by class, in `build/timing/` |
| `make cases` | The bench's expected results, regenerated from the reference model |
| `make model-test` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/integration.rst](doc/integration.rst): integration notes for the row of four copies
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0, its content, figures and open items
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
