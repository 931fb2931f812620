# Sorrel-BPE

Sorrel-BPE (`sorrel_bpe`) is the uplink DMRS beam power estimator of a massive-MIMO
radio SoC, hardened as an arrayable ASAP7 macro at 1.125 GHz. Four copies abut in
a row between the beamformer and the uplink receiver. Each passes the 32-beam,
1,040-bit stream east unchanged, measures the power of the eight type 1
double-symbol DMRS codes on its eight beams over a slot, and merges its four
strongest beams per port into a report that travels east. The block holds nine
256x128 SRAMs and an AHB-Lite register file on a 400 MHz fabric clock.

![Routed layout (run r23)](doc/images/layout.png)

This is release 1.3 of the block, commit `0c68f07`. It signs off layout r23
of release 1.2 again with a stronger testbench, and changes no RTL,
constraint, flow script or layout. The whole sign-off run on r23 with the
new bench gave **SIGNOFF PASS**, the lock and the outline goal `die_area_um2` included, with the same
figures in `runs/signoff.csv` as release 1.2 (`runs/mutants_1_3.rst`). The
bench gained a ninth run, `counters`, which takes five event counters to 255
and reads every status bit, and a fault-injection run (`make inject`) tests
the port mask check at the take, which no port can reach. Proofs (`make
proofs`) show that no set with eight ports is ever taken and that the mutant
98 of the sign-off draw changes no port. One planning figure is still missed,
the cell count as placed, which stands in `signoff/pending`. In a clean
clone of `0c68f07`, `make signoff` rebuilt r23 byte for byte and gave
SIGNOFF PASS again, the block's own checks and the function checks passed,
and `make handoff` wrote the same hand-off as release 1.2. The release notes
are in [doc/release_notes.rst](doc/release_notes.rst).

Release 1.2 is commit `18bdf0e`, release 1.1 commit `839b13b` and release
1.0 commit `8d35492`, with layouts r23, r22 and r21. A clean clone of any of
these commits, with the locked files beside it, rebuilds that release with
`make signoff` and `make handoff`, as the release notes describe. The
commits that followed each release were checked with `make release-inputs`,
which lists the files changed since a release against the synthesis inputs,
the layout's stage stamps and the inputs that the sign-off run names. The
commits after `839b13b`, and those after `18bdf0e` up to `c3a64c6`, changed
records, documents and build scripts, none an input of the layout or
sign-off of r22 or r23 (`runs/signoff_r22.rst`, `runs/signoff_r23.rst`).
Release 1.3 then changed the bench: `make release-inputs
RELEASE_COMMIT=18bdf0e RELEASE_ARGS=--bench-release` finds seven inputs of
the bench changed since `18bdf0e`, and none of the synthesis, the layout or
the rest of the sign-off (`runs/mutants_1_3.rst`, section 7).
The commit after `0c68f07` adds the clean-clone record and this commit's
name to the documents.

## Targets and results

Every figure comes from run r23 (the whole sign-off runs of releases 1.2 and
1.3, `runs/signoff_r23.rst` and `runs/mutants_1_3.rst`, and the checks of
`make checks handoff` on it) unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +29.4 / +172.4 / +226.6 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +25.3 / +15.9 / +8.6 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +211.1 ps at SS / +8.6 ps at FF |
| Clock gate enables, all 81, func and shift | >= 0 | +202.5 ps setup at SS, +83.0 ps hold at FF (`make gate-enables`) |
| SRAM input hold at FF | >= 0 | +10.5 ps (`make sram-hold`; r22: +7.4 ps) |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| Port register skew, `clk`, SS | <= 44.4 ps | 40.9 ps (r22: 11.1 ps) |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk`, SS / TT / FF | <= 350 ps | 330.1 / 245.1 / 200.0 ps (with the 5% derate) |
| Clock skew, `clk`, SS / TT / FF | <= 80 ps | 68.6 / 52.2 / 45.4 ps |
| Clock-pin slew, `clk`, SS / TT / FF, func and shift | <= 60 ps | 51.2 / 47.5 / 47.2 ps in both modes |
| Clock-pin slew, `hclk`, SS / TT / FF, func and shift | <= 60 ps | 32.6 / 24.4 / 20.7 ps in both modes |
| Die area (frozen outline of r8) | <= 44,345.2 um2 | 44,345.1 um2 |
| SLVT share of cells | <= 35% | 7.4% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.60% VDD, 0.72% VSS (5.0 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 47.9 mW (r22: 74.9 mW), estimate |
| SRAM clock pins, workload at TT | none | 1.3 mW (r22: 27.3 mW) |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 95 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.53 / 0.35 / 0.33 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +390.8 / +80.2 ps (models), +391.3 / +80.2 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95%; survivor 31 caught by the injection run, 98 proved equivalent (`runs/mutants_1_3.rst`) |
| Bench runs, RTL simulation | <= 12 runs, 40 s | 9 runs, 11.1 s |
| Event counters held at 255 by a run | none | 7 of 10 (EXTRA, CUT, TIMEOUT read at 1, 1, 5) |
| No taken set with eight ports, from the ports | proof | unbounded proof passes (`make proofs`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 49,552 synthesized, 58,194 placed (**missed** as placed) |

Release 1.1 (r22) drew 74.9 mW, 27.3 mW of it on the SRAM clock pins, which
the SRAM view charges on every edge. The four attempts of release 1.2, each
with its record in `runs/`, gave each SRAM a clock gate on a trunk branch of
its own, held the SRAM write bus low between writes, narrowed the lane sums
once behind the store instead of in every lane, and put the clock balance's
delay buffers behind the gates. The baseline power table of r22 is in
`runs/power_r22.rst`, the worst path of each path group on r23 in
`runs/worst_paths_r23.rst`, and the run table with the records of the runs
that decided something in [runs/README.rst](runs/README.rst).

## Open items

- The cell count is 16% above the planned 50,000 as placed, though the
  synthesized netlist (49,552) is below it. Flops and logic are 44,682
  cells, register polarity inverters 4,942, and the clock tree, port, repair
  and hold cells 8,570 (`runs/release_1_2.rst`). The locked ceiling of
  100,000 holds.
- The sign-off command still counts mutants 31 and 98 as survivors. Its
  mutant runs use only the bench of the design description, which must not
  reach inside the design, while MASK_REJECT can only be raised by forcing
  the holding set. Survivor 31 is caught by the separate injection run, and
  98 is proved equivalent at the ports, with three points that rest on
  reading the RTL (`runs/proofs_1_3.rst`, section 5). The proof of the power
  unit was decided by Yices alone, since Z3 and PDR did not finish on it.
- EXTRA, CUT and TIMEOUT are not taken to 255 by any run (255 events cost
  210,000 to 1,670,000 cycles), so the upper bits of their read paths are
  unchecked.
- The port registers' clock is 40.9 ps ahead of the mean arrival at SS,
  within the 44.4 ps limit but with far less margin than r22's 11.1 ps. The
  port branch is balanced 50 ps ahead of the latest branch, which came later
  on this placement, and the clock skew rose to 68.6 ps of its 80 ps limit.
- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates. The view's clock energy
  depends neither on slew nor on the chip enable.
- The sign-off DRC samples 92 of the die's 456 windows a run. Four further
  seeds ran on r23 and passed (`runs/drc_seeds_r23.rst`), but which windows
  the five draws share is not in the command's output.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_store` and `bpe_power` repeats in shape.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Yosys with sby, Z3 and Yices, Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, sign-off of lock, design, bench, mutants and coverage, the function checks, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test. A fresh clone of commit `0c68f07` ran it in 16 minutes with an empty HOME |
| `make function-checks` | `proofs test-proofs` (the mask proof, the chain for mutant 98 and the structural check, each with a bad input that must fail) and `inject inject-verilator test-inject` (the fault-injection run in the simulator and in Verilator, and its bad inputs) |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make signoff` | The whole sign-off, then the block's own checks, the function checks and the views |
| `make checks` | Clock tree with clock-pin slew and its bad-input test, SLVT share, scan shift and its broken-chain test (`test-scan`), four-state checks, clock gate enables, SRAM input hold, power by class, and the bad-input tests of these and of `cell-classes` and `release-inputs` |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and stand-alone func and shift SDC at SS, TT and FF, the model, pair and SDC check reports and a MANIFEST in `build/handoff/` |
| `make test-check-handoff-sdc test-check-pair-edges` | The hand-off SDC and pair checks, each seen to fail on a bad input |
| `make worst-paths hold-cells` | Worst path of each path group, and the hold cells by class, in `build/timing/` |
| `make cell-classes test-cell-classes` | Cells and area of a netlist by class and unit (`CELLS_NETLIST`, default the routed one), and its bad-input test |
| `make power-classes gate-enables sram-hold` | Power of a sign-off run by class, unit and clock gate (`POWER_RUN`), the enable timing of every clock gate, and the SRAM input hold at FF |
| `make release-inputs` | Files changed since `RELEASE_COMMIT`, each against the inputs of the layout and of the sign-off run; `RELEASE_ARGS=--bench-release` allows the bench and its cases |
| `make cases` | The bench's expected results, regenerated from the reference model |
| `make model-test` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/integration.rst](doc/integration.rst): integration notes for the row of four copies
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.2, 1.1 and 1.0, their content, figures and open items
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
