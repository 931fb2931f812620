# Sorrel-BPE

Sorrel-BPE is the uplink DMRS beam power estimator of a massive-MIMO radio
SoC, hardened as an arrayable ASAP7 macro at 1.125 GHz. Copies abut in a row
between the beamformer and the uplink receiver. Each passes the 32-beam,
1,040-bit stream east unchanged, measures the power of the eight type 1
double-symbol DMRS codes on its own beams over a slot, and merges its four
strongest beams per port into a report that travels east. An AHB-Lite
register file on a 400 MHz fabric clock configures it.

The project hardens two blocks from one RTL. `sorrel_bpe` serves 8 beams
with nine 256x128 SRAMs, and four copies make a row. Its derivative
`sorrel_bpe_b4` serves 4 beams with five SRAMs, and eight copies make a row.
Both have the same ports, clocks, modes, port budgets and registers.

| `sorrel_bpe`, layout r23 | `sorrel_bpe_b4`, layout b4_5 |
|---|---|
| ![Routed layout of sorrel_bpe (run r23)](doc/images/layout.png) | ![Routed layout of sorrel_bpe_b4 (run b4_5)](doc/images/layout_b4.png) |

This is release 1.4, commit `747bdea`. It adds the derivative `sorrel_bpe_b4`, from its top
(written from `sorrel_bpe.sv` with `BEAMS` = 4 by `scripts/derive_top.py`)
through its own outline, floorplan, clock tree and layout to a hand-off. The
whole sign-off run on the derivative's layout b4_5 with `--record` gave
**SIGNOFF PASS**, 28 checks with the lock among them (`runs/signoff_b4.rst`),
and every own check of the project passed on it, DRC on four further seeds
included. One testbench serves both blocks: it reads the beams per instance
from the ID register and now runs a row of eight copies to the east end.
`sorrel_bpe` stays as release 1.3 signed it off. Its netlist and layout
rebuild byte for byte as r23, and its bench with the changed testbench gives
the same mutant draw, survivors and figures. In a clean clone of `747bdea`,
`make signoff` rebuilt both blocks byte for byte (r23 and b4_5) and gave
SIGNOFF PASS for each, with 29 checks, the lock and the record included; the
own checks and the function checks of both passed, and `make handoff` wrote
both hand-offs, in 110 minutes (`runs/release_1_4.rst`). The commits after
`747bdea` add that record and fold repeated proof code, which no synthesis,
layout or sign-off run reads. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.3 is commit `0c68f07`, release 1.2 commit `18bdf0e`, release 1.1
commit `839b13b` and release 1.0 commit `8d35492`, with layouts r23, r23, r22
and r21. A clean clone of any of these commits, with the locked files beside
it, rebuilds that release with `make signoff` and `make handoff`, as the
release notes describe. `make release-inputs` lists the files changed since a
release against the synthesis inputs, the layout's stage stamps and the
inputs that the sign-off run names. Since `0c68f07` it finds the derivative's
own files, the bench, and seven files shared with `sorrel_bpe`: the synthesis
script, which now takes the top from the make include, and six flow scripts,
whose new settings default to the behaviour of `sorrel_bpe`. With them,
synthesis and layout of `sorrel_bpe` give r23 byte for byte
(`runs/synthesis_b4.rst`, `runs/layout_b4.rst`).

## Targets and results of `sorrel_bpe`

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
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95%, the same draw and survivors with the release 1.4 bench; survivor 31 caught by the injection run, 98 proved equivalent (`runs/mutants_1_3.rst`) |
| Bench runs, RTL simulation | <= 12 runs, 40 s | 9 runs, 11.1 s (release 1.4 bench: 9 runs, 10.7 s) |
| Event counters held at 255 by a run | none | 7 of 10 (EXTRA, CUT, TIMEOUT read at 1, 1, 5) |
| No taken set with eight ports, from the ports | proof | unbounded proof passes (`make proofs`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 49,552 synthesized, 58,194 placed (**missed** as placed) |

## Targets and results of `sorrel_bpe_b4`

Every figure comes from layout b4_5: the whole sign-off run with `--record`
(`runs/signoff_b4.rst`), the layout record (`runs/layout_b4.rst`) and the
project's own checks on it (`make BLOCK=sorrel_bpe_b4 checks views
check-models check-pair handoff`), unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +26.7 / +184.2 / +234.3 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +26.6 / +16.2 / +9.6 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +207.4 ps at SS / +9.6 ps at FF |
| Clock gate enables, all 53, func and shift | >= 0 | +151.4 ps setup at SS, +84.1 ps hold at FF |
| SRAM input hold at FF | >= 0 | +14.1 ps |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps | 41.6 / 30.3 / 23.7 ps |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk`, SS / TT / FF | <= 350 ps | 325.5 / 241.7 / 194.4 ps |
| Clock skew, `clk`, SS / TT / FF | <= 80 ps | 67.1 / 51.0 / 42.4 ps |
| Clock-pin slew, `clk`, SS / TT / FF, func and shift | <= 60 ps | 47.0 / 37.9 / 36.4 ps |
| Outline, 52% of the synthesized netlist, height 1.25 x width | frozen | die 147.150 x 185.760 um (27,334.6 um2), core 144.990 x 181.440 um |
| SRAM row and register columns | centred, about 23 um columns | 104.6 um row, columns 20.2 um |
| Global-route overflow, M6 over the SRAM row | 0, reported | 0; 1,312 of 1,313 tracks, 58.5% of their length |
| SLVT share of cells | <= 35% | 6.3% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.76% VDD, 1.22% VSS (8.5 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 33 mW planned | 34.3 mW, estimate |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 59 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Row of eight to the east copy, head off | every copy merges without LATE | pass (bench run `row`) |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.53 / 0.37 / 0.35 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +392.1 / +62.4 ps (models), +392.5 / +62.3 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 85%; survivor 31 caught by the injection run, 98, 104 and 110 proved (`runs/proofs_1_4.rst`) |
| Bench runs, RTL simulation | <= 12 runs, 40 s | 10 runs, 9.7 s |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside, five draws of windows), pass |
| Five 256x128 SRAMs | 5 | 5 |
| Standard cells | about 46,000 estimated as placed | 41,546 synthesized, 49,858 placed (8% over the estimate, which is corrected) |

## Open items

Of `sorrel_bpe`:

- The cell count is 16% above the planned 50,000 as placed, though the
  synthesized netlist (49,552) is below it (`placed_cells` in
  `signoff/pending`). The locked ceiling of 100,000 holds.
- The sign-off command still counts mutants 31 and 98 as survivors. 31 is
  caught by the separate injection run, and 98 is proved equivalent at the
  ports, with three points that rest on reading the RTL
  (`runs/proofs_1_3.rst`, section 5). The proof of the power unit was decided
  by Yices alone.
- EXTRA, CUT and TIMEOUT are not taken to 255 by any run (255 events cost
  210,000 to 1,670,000 cycles), so the upper bits of their read paths are
  unchecked. This holds for the derivative too.
- The port registers' clock is 40.9 ps ahead of the mean arrival at SS,
  within the 44.4 ps limit, and the clock skew is 68.6 ps of its 80 ps.

Of `sorrel_bpe_b4`:

- The placed count, 49,858, is 8% above the estimate of 46,000, and the
  synthesized count 5% above 39,700, because releases 1.1 and 1.2 shrank the
  units that scale with the beams. The specification's estimate is corrected
  to about 50,000 placed (`runs/synthesis_b4.rst`). The ceiling of 92,000
  holds.
- The port registers' clock is 41.6 ps ahead of the mean at SS, 2.8 ps inside
  its limit, set by the first flop of scan chain 2 behind the holding gate,
  which is balanced 50 ps early for the lane sums' hold.
- 531 of the derivative's 993 hold cells sit on input-port paths (380 on
  `stream_in_iq`, 121 on `report_in_list`), against 14 in r23. The routed
  repair added most of them, yet by the hold-cell report at FF those paths
  would meet hold without them by about 14 ps in the sign-off's view. Why
  the flow's view differs there was not found.
- The columns beside the SRAM row are 20.2 um wide instead of about 23 um,
  because the synthesized cells came out smaller than planned. They hold the
  register columns.
- The sign-off command counts survivors 31, 98, 104 and 110. 31 is caught by
  the injection run at 4 beams, and the proofs of 98, 104 and 110 run on RTL
  copies with the same change, not on the command's mutated netlist.
- At 4 beams some 3-bit lane indices can point past the 4-entry arrays of the
  accumulator, slot end and store (lanes 4 to 7). Synthesis warns of these
  reads. Read by hand, the RTL never uses such a value: the indices stay below
  4 whenever the read is loaded, and the store's serializer word reads
  `holding[4]` only in the cycle after a one-cycle reset and is reloaded
  before use (found by the store proof at 4 beams). Simulation gives x
  there, and the equivalence job takes x as free.
- The derivative's limits hold no outline goal yet. Its frozen outline is
  guarded by the floorplan check (`make BLOCK=sorrel_bpe_b4 check_floorplan`)
  and joins the limits as a `die_area_um2` goal after this release.

Of both:

- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates.
- The sign-off DRC samples a fifth of the windows a run (92 of 456 on r23,
  57 of 285 on b4_5). Four further seeds passed on each layout
  (`runs/drc_seeds_r23.rst`, `runs/drc_seeds_b4.rst`), but which windows the
  draws share is not in the command's output.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_store` and `bpe_power` repeats in shape.
- `BEAM_GROUP` is a 3-bit field, so group 8 cannot be written at 4 beams: a
  write of 8 stores group 0, which the bench checks, and no APPLY refuses it.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Yosys with sby, Z3 and Yices, Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, the derived top's check and its bad input, then for both blocks side by side the sign-off of lock, design, bench, mutants and coverage, the function checks, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test. A fresh clone of commit `747bdea` ran it in 21 minutes with an empty HOME |
| `make BLOCK=sorrel_bpe_b4 ...` | Any target below for the derivative, in `build/sorrel_bpe_b4/`; without `BLOCK`, a target acts on `sorrel_bpe` in `build/`, except `ci`, `signoff` and `handoff`, which run both blocks |
| `make function-checks` | `proofs test-proofs` and `inject inject-verilator test-inject`: for `sorrel_bpe` the mask proof, the chain for mutant 98 and the structural check; for the derivative the mask proof at 4 beams and the proofs of its survivors 98, 104 and 110; each with a bad input that must fail; then the fault-injection run in the simulator and in Verilator, and its bad inputs |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make signoff` | For each block, the whole sign-off, then the block's own checks, the views, the hand-off checks' bad inputs and the function checks |
| `make checks` | Clock tree with clock-pin slew and its bad-input tests, SLVT share, scan shift and its broken-chain tests (`test-scan`), four-state checks and their bad input, clock gate enables, SRAM input hold, power by class, and the bad-input tests of these and of `cell-classes` and `release-inputs` |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make handoff` | For each block, GDS, LEF, netlist, SPEF, Liberty and stand-alone func and shift SDC at SS, TT and FF, the model, pair and SDC check reports and a MANIFEST, in `build/handoff/` and `build/sorrel_bpe_b4/handoff/` |
| `make test-check-handoff-sdc test-check-pair-edges` | The hand-off SDC and pair checks, each seen to fail on a bad input |
| `make worst-paths hold-cells` | Worst path of each path group, and the hold cells by class, in the block's `timing/` folder |
| `make cell-classes test-cell-classes` | Cells and area of a netlist by class and unit (`CELLS_NETLIST`, default the routed one), and its bad-input test |
| `make power-classes gate-enables sram-hold` | Power of a sign-off run by class, unit and clock gate (`POWER_RUN`), the enable timing of every clock gate, and the SRAM input hold at FF |
| `make release-inputs` | Files changed since `RELEASE_COMMIT`, each against the inputs of the layout and of the sign-off run; `RELEASE_ARGS=--bench-release` allows the bench and its cases, and `--derivative design_b4.json` lists the derivative's own files apart |
| `make check-derived-top test-derived-top` | The derivative's top against what `scripts/derive_top.py` writes from `sorrel_bpe.sv`, and its stale-copy test |
| `make cases` | The bench's expected results for both blocks (`tests/cases/`, `tests/cases_b4/`), regenerated from the reference model |
| `make model-test` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/integration.rst](doc/integration.rst): integration notes for the row of four `sorrel_bpe` and the row of eight `sorrel_bpe_b4`
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.4 to 1.0, their content, figures and open items
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
