# Sorrel-BPE

Sorrel-BPE is the uplink DMRS beam power estimator of a massive-MIMO radio
SoC, hardened as an arrayable ASAP7 macro. Copies abut in a row between the
beamformer and the uplink receiver. Each passes the 32-beam, 1,040-bit
stream east unchanged, measures the power of the eight type 1 double-symbol
DMRS codes on its own beams over a slot, and merges its four strongest beams
per port into a report that travels east. An AHB-Lite register file on a
400 MHz fabric clock configures it.

The project hardens three levels from one RTL. `sorrel_bpe` serves 8 beams
with nine 256x128 SRAMs at 1.125 GHz, and four copies make a row. Its
derivative `sorrel_bpe_b4` serves 4 beams with five SRAMs, and eight copies
make a row. The speed grade `sorrel_bpe_1g25` is `sorrel_bpe` at 1.25 GHz
with a deeper pipeline, a drop-in for the same row: same macro name,
outline, pins, ports, registers and cycle counts. All three have the same
clocks, modes, registers and AHB-Lite budgets.

| `sorrel_bpe`, layout r25 | `sorrel_bpe_b4`, layout b4_7 | `sorrel_bpe_1g25`, layout g2 |
|---|---|---|
| ![Routed layout of sorrel_bpe (r25)](doc/images/layout.png) | ![Routed layout of sorrel_bpe_b4 (b4_7)](doc/images/layout_b4.png) | ![Routed layout of sorrel_bpe_1g25 (g2)](doc/images/layout_1g25.png) |

This is release 1.7. It is a spin of all layers, so the BEAM_GROUP range
fix of release 1.6, a metal-only ECO there, is now in the RTL of every
block: BEAM_GROUP is a 4-bit field, and APPLY answers ERROR for 4 to 15 in
the 8-beam blocks and 8 to 15 in `sorrel_bpe_b4` (interface specification,
section 5.1). With the unchanged synthesis script both 1.125 GHz blocks
synthesize byte for byte to the ECO's reference netlists of release 1.6, and
they were laid out again with their flows unchanged, as r25 and b4_7, with
spare islands. The speed grade is new: its design description sets `clk` to
800 ps and the design define `BPE_PIPELINE_1G25`, which adds a stage to the
lanes and the power unit (specification, section 16). Every figure derived
from the `clk` period now comes from the level's design description
(`constraints/period.tcl`).

Whole sign-off runs with `--record` gave **SIGNOFF PASS** on all three
layouts: 28 checks for r25 and b4_7, 29 for g2 with the frozen check that
holds its pins, pin order, ports and outline to r25 (`runs/signoff_1_7.rst`).
A clean clone of commit `0ce4e4b`, with the locked files beside it, ran
`make signoff` for the three levels side by side and then `make handoff`:
SIGNOFF PASS for all three (29, 29 and 30 checks with the record check),
every own check passed, and the three hand-offs were written, in 1 h 37 min
in all (`runs/release_1_7.rst`). Its layouts are byte for byte those of the
recorded runs. The later commits change only the pending row's text, add two
make targets, fold two simulator scripts, whose runs were repeated, and the
documents.
The figures below come from those runs, on the files of commit `4513d43`
(r25, b4_7) and `e630dee` (g2), and from the own checks named in each row.
The commits after them change no input of those layouts; the later RTL
change is the speed grade's pipeline behind its define, with both 1.125 GHz
netlists unchanged. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.6 is commit `4aeb83f` or later up to `dec4ecf` (ECO layouts r24e1
and b4_6e1), release 1.5 commit `9d0051e`, release 1.4 commit `747bdea`,
release 1.3 commit `0c68f07`, release 1.2 commit `18bdf0e`, release 1.1
commit `839b13b` and release 1.0 commit `8d35492`. A clean clone of any of
these commits, with the locked files of its release beside it, rebuilds
that release with `make signoff` and `make handoff`, as the release notes
describe. Release 1.6 needs the locked files of its own commit with the
locked `tb/pending` of one row `*`.

## Targets and results of `sorrel_bpe`, layout r25

Every figure comes from the whole sign-off run of r25 with `--record`
(`runs/signoff_1_7.rst`, section 2) and the project's own checks on it
(section 3 there), unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| BEAM_GROUP range, ERROR for 4 to 15, 16 taken as group 0 | bench | pass (locked bench of release 1.7 on the RTL and both netlists) |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +27.3 / +192.2 / +240.0 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +29.1 / +17.1 / +9.0 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +177.2 ps at SS / +9.0 ps at FF |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps | 15.0 / 12.3 / 13.4 ps |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps, aim 50 ps slew | 313.3 / 40.7 / 59.9 ps (own clock tree check); pin slew above the aim, at SRAM 8's gate |
| Clock gate enables, all 81, func and shift | >= 0 | +165.0 ps setup at SS, +97.8 ps hold at FF |
| SRAM input hold at FF | >= 0 | +12.4 ps |
| Stream and report ports, 444 ps in and out; AHB-Lite 1.375 ns | budget | met (sign-off `sdc`, `slack`) |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Die area (frozen outline of r8) | <= 44,345.2 um2 | 44,345.1 um2; pins and outline equal to r24's (`runs/release_1_7.rst`) |
| SLVT share of cells | <= 35% | 5.0% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.54% VDD, 0.70% VSS (4.9 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 47.83 mW, estimate |
| Spare islands | each type within about 18 um | 75 islands, 1,200 cells; worst distance 15.5 um |
| Metal-only ECO stage rehearsal | 0 cells added, moved or removed | pass, with its bad patches (`make eco-patch test-eco-patch`) |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 95 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.51 / 0.33 / 0.31 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +414.2 / +65.6 ps (models), +414.7 / +65.5 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF (clean clone, `make handoff`) |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 100% / 95%; survivor 98 proved equivalent (`runs/mutants_1_3.rst`) |
| Reset phase sweep, `rst_n` low 16 cycles over 250 phases of `hclk` | pass | pass; 7 cycles fail (`make reset-phase test-reset-phase`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass; DRC seeds 19 to 22 pass (92 of 456 windows each) |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 49,945 synthesized, 60,005 placed with the spares, 58,805 without (**missed** as placed) |

## Targets and results of `sorrel_bpe_b4`, layout b4_7

The sources of the figures are those of r25.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| BEAM_GROUP range, ERROR for 8 to 15, 16 taken as group 0 | bench | pass |
| Setup, func, SS / TT / FF | >= 0 | +37.9 / +168.4 / +223.6 ps |
| Hold, func, SS / TT / FF | >= 0 | +25.3 / +16.4 / +8.3 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +212.8 ps at SS / +8.3 ps at FF |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps | 29.6 / 20.8 / 15.4 ps |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps | 336.4 / 71.6 / 46.0 ps |
| Clock gate enables, all 53 / SRAM input hold at FF | >= 0 | +178.9 ps setup at SS, +93.7 ps hold at FF / +8.2 ps |
| Die area (frozen outline of b4_5) | <= 27,334.6 um2 | 27,334.6 um2 |
| SLVT share of cells | <= 35% | 6.1% |
| Static IR drop per rail | <= 3% | 0.70% VDD, 1.26% VSS (8.9 mV), estimate |
| Power, workload at TT | about 33 mW planned | 34.43 mW, estimate |
| Spare islands | each type within about 18 um | 59 islands, 944 cells; worst distance 15.4 um |
| Own list ready / report merge | <= 128 / 6 cycles | 59 / 5 (6 at worst) cycles |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 1.14 / 0.91 / 0.83 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +378.7 / +60.9 ps (models), +379.2 / +61.0 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF (clean clone, `make handoff`) |
| Coverage / mutants, all / control | >= 90% / 85% / 70% | 100% / 96.7% / 85%; survivors 32, 98, 104 and 110 as in release 1.4 (`runs/proofs_1_4.rst`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass; DRC seeds 19 to 22 pass (57 of 285 windows each) |
| Standard cells | about 50,000 as placed | 41,313 synthesized, 50,437 placed with the spares, 49,493 without |

## Targets and results of `sorrel_bpe_1g25`, layout g2

Every figure comes from the whole sign-off run of g2 with `--record`
(`runs/signoff_1_7.rst`), the trials (`runs/speed_grade_1_7.rst`) and the
project's own checks on g2 in the clean clone (`runs/release_1_7.rst`),
unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 800 ps / 2.5 ns | met |
| Drop-in for `sorrel_bpe`: pins, pin order, ports, outline | equal to r25 | frozen check, 0 changes; hand-off LEFs equal (drop-in check), fails with one east pin moved by a track |
| Top module, ID value | `sorrel_bpe`, 0x5B9E0908 | as stated; locked bench passes at 800 ps with the define |
| Setup, func, SS / TT / FF | >= 0 | +24.3 / +148.8 / +198.9 ps |
| Hold, func, SS / TT / FF | >= 0 | +25.3 / +14.6 / +8.5 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +129.7 ps at SS / +8.5 ps at FF |
| Stream and report ports, 400 ps in and out; `rst_n` and crossings bounded at 800 ps | budget | met (sign-off `sdc`, `slack`) |
| Port register skew, `clk`, SS / TT / FF | <= 40 ps | 14.9 / 11.0 / 9.2 ps |
| Placed trial at 800 ps, worst setup at SS | within 40 ps (5%) | t1 (1.125 GHz pipeline) +35.9 ps, t2 (speed grade's pipeline) +44.4 ps |
| SLVT share of cells | <= 35% | 5.9% |
| Static IR drop per rail | <= 3% | 0.74% VDD, 0.72% VSS (5.2 mV), estimate |
| Power, workload at TT, 1.25 GHz | about 55 mW planned | 54.51 mW, estimate |
| Own list ready after the last DMRS sample | <= 128 cycles | 97 cycles (77.6 ns) |
| Stream pass-through / DMRS symbol / merge | 2 / 3,276 / <= 6 cycles | 2 / 3,276 / 5 (6 at worst) |
| Reset, `rst_n` low 16 cycles (12.8 ns) over 250 phases of `hclk` | pass | pass; 8 cycles fail (`make BLOCK=sorrel_bpe_1g25 reset-phase test-reset-phase`); bench run `resets` at 800 ps passes |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 100% / 95%; survivor 100 caught by the proof `lane_pipeline` |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass |
| Standard cells | about 61,000 as placed, ceiling 100,000 | 50,971 synthesized, 61,682 placed with the spares, 60,482 without |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps, aim 50 ps slew | 315.9 / 36.8 / 53.0 ps (own clock tree check); TT 233.4 / 28.6 / 46.8, FF 187.5 / 24.3 / 45.2 ps |
| Clock gate enables, all 90, func and shift | >= 0 | +95.5 ps setup at SS, +90.8 ps hold at FF |
| SRAM input hold at FF | >= 0 | +8.4 ps |
| Scan shift through every chain, four-state | pass | pass, 15,967 flops on the chains; four-state pass on the RTL and the netlist |
| Spare islands | each type within about 18 um | 75 islands, 1,200 cells; worst distance 15.5 um |
| Liberty models against the block at 800 ps, SS / TT / FF | <= 10 ps | 0.51 / 0.33 / 0.31 ps |
| Abutted pair of two speed grades at 800 ps, setup at SS / hold at FF | >= 0 | +352.3 / +56.8 ps (models), +352.9 / +56.7 ps (flat) |
| Proofs, injection run, reset phase sweep, ECO stage rehearsal | pass | pass, each with its bad inputs |
| DRC on four further seeds | pass | seeds 19 to 22 pass, 92 of 456 windows each (`make BLOCK=sorrel_bpe_1g25 drc-seeds`) |
| Hand-off SDC against `constraints/`, every port, at 800 ps | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Hand-off LEF against that of `sorrel_bpe` (size, every pin's layers and shapes, supply pins) | equal | equal, 2,486 pins; the check fails on a copy with `stream_out_iq[0]` moved by one M4 track |

## Open items

Of `sorrel_bpe`:

- The cell count is 18% above the planned 50,000 as placed (58,805 without
  the 1,200 spare cells, 60,005 with them), though the synthesized netlist
  (49,945) is below it (`placed_cells` in `tb/pending`, the project's list of
  open items at the path of the locked list). The locked ceiling of 100,000
  holds.
- The clock-pin slew of r25 reached 59.9 ps at SS, at the clock pin of SRAM
  8's gate, within the limit of 60 ps but above the aim of 50 ps (r24: 44.9
  ps). The flow is that of release 1.6, unchanged as the release asks, and
  its tree came out with 2,297 buffers against 2,451 in r24.
- The sign-off command still counts mutant 98 as a survivor. It is proved
  equivalent at the ports, with three points that rest on reading the RTL
  (`runs/proofs_1_3.rst`, section 5). The proof of the power unit was decided
  by Yices alone.
- EXTRA, CUT and TIMEOUT are not taken to 255 by any run (255 events cost
  210,000 to 1,670,000 cycles), so the upper bits of their read paths are
  unchecked. This holds for the other levels too.

Of `sorrel_bpe_b4`:

- The columns beside the SRAM row are 20.2 um wide instead of about 23 um,
  because the synthesized cells came out smaller than planned. They hold the
  register columns.
- The sign-off command counts survivors 32, 98, 104 and 110. 32 is caught by
  the injection run at 4 beams, and the proofs of 98, 104 and 110 run on RTL
  copies with the same change, not on the command's mutated netlist.
- At 4 beams some 3-bit lane indices can point past the 4-entry arrays of the
  accumulator, slot end and store (lanes 4 to 7). Read by hand, the RTL never
  uses such a value (`runs/proofs_1_4.rst`). Simulation gives x there, and
  the equivalence job takes x as free.

Of `sorrel_bpe_1g25`:

- The added stages did not raise the routed worst slack. Both pipelines
  routed to about +20 ps in the flow, and signed off at +24.0 ps (g1, slack
  and electrical only) and +24.3 ps (g2), because the repair meets every
  path to its margin. They lowered the SLVT share from 7.6% to 5.9%, for
  2,000 cells more (`runs/speed_grade_1_7.rst`).
- The sign-off command counts survivor 100, a real fault that the locked
  testbench cannot expose. The proof `lane_pipeline` catches it, but covers
  one lane behind the real control; the speed grade's core wiring, store and
  power unit are covered by the bench, the equivalence and the mutants
  alone.
- The reset derivation's extra cycles for metastability (one for
  `req_sync`, one for the pin) come from the derivation; simulation shows
  the other cycles (specification, section 9.2).
- The placed count, 61,682 with the spares, is 1% above the estimate of
  61,000, under the ceiling of 100,000.

Of every level:

- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates.
- The sign-off DRC samples a fifth of the windows a run. Four further seeds
  passed on each of r25, b4_7 and g2 (`runs/release_1_7.rst`), but which
  windows the draws share is not in the command's output.
- The clock-pin slew of g2 at SS is 53.0 ps, within the limit of 60 ps and
  above the aim of 50 ps, at the same SRAM gate as in r25.
- The stream and report inputs are padded to a hold margin of 5 ps instead of
  10 ps. A layout whose flow-to-sign-off difference is larger would show it
  as a thinner sign-off hold figure there.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_store` and `bpe_power` repeats in shape.
- A write of 16 or more to BEAM_GROUP wraps modulo 16, so firmware must
  refuse groups from 16 up itself (DR-23).

Closed in release 1.7: the BEAM_GROUP range in the RTL of every block, the
speed grade at 1.25 GHz with its drop-in checks, one period setting for every
figure derived from the `clk` period (DR-26), and the minimum compute reset
at 800 ps (DR-29). The open items of release 1.6 that concerned the ECO
itself (rerouted nets, joined paths read by the flow's timer, hand-written
spare patches) end with it, since no layout of release 1.7 carries the ECO.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Yosys with sby, Z3 and Yices, Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, the derived top's check and its bad input, then for the three levels side by side the sign-off of lock, design, bench, mutants and coverage, the function checks, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test. Fresh clones with an empty HOME and only the system's paths ran it in 21 minutes (1,237 s, commit `6570ae8`, beside a whole sign-off run) and 17 minutes (1,022 s, commit `00040de`, beside eight DRC runs) |
| `make BLOCK=sorrel_bpe_b4 ...`, `make BLOCK=sorrel_bpe_1g25 ...` | Any target below for the derivative or the speed grade, in `build/sorrel_bpe_b4/` or `build/sorrel_bpe_1g25/`; without `BLOCK`, a target acts on `sorrel_bpe` in `build/`, except `ci`, `signoff` and `handoff`, which run every level |
| `make function-checks` | `proofs test-proofs`, `inject inject-verilator test-inject`, `reset-phase test-reset-phase` and `faults test-faults`: for `sorrel_bpe` the mask proof, the chain for mutant 98 and the structural check; for the derivative the mask proof at 4 beams and the proofs of its survivors 98, 104 and 110; for the speed grade the mask proofs and the proof of its lane pipeline, which its survivor 100 fails; each with a bad input that must fail; then the fault-injection run in the simulator and in Verilator, the reset phase sweep, and the tests of the DMRS flag of a symbol's later samples, of a short first DMRS symbol directly behind a slot's last DMRS sample and of the status copy after a fabric reset, with their bad inputs (for these three tests, a copy of the RTL with the faults put back) |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make eco-patch test-eco-patch eco-signoff` | The metal-only ECO stage on the patch that `PATCH` names (default the level's rehearsal patch), its bad patches, and the ECO sign-off run; `eco-check` validates a patch against the base alone, and `eco-rehearsal-patch` chooses the rehearsal net anew |
| `make signoff` | For each level, the whole sign-off of its layout, then its own checks, the views, the hand-off checks' bad inputs, the function checks and the ECO rehearsal with its bad patches. The speed grade's run builds the `sorrel_bpe` layout first. The run takes `SIGNOFF_JOBS` cores (6). A clean clone of `0ce4e4b` ran it for the three levels side by side at 5 cores each, and then `make handoff`, in 1 h 37 min |
| `make drc-seeds` | The sign-off DRC on four further seeds of windows (`DRC_SEEDS`, 19 to 22) |
| `make checks` | Clock tree with clock-pin slew and its bad-input tests, SLVT share, scan shift with the chain ends and its broken-chain tests (`test-scan`), four-state checks and their bad input, clock gate enables, SRAM input hold, power by class, the spare check (`check-spares`), and the bad-input tests of these and of `cell-classes` and `release-inputs` |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair, at the level's `clk` period |
| `make handoff` | For each level, GDS, LEF, netlist, SPEF, Liberty and stand-alone func and shift SDC at SS, TT and FF, the model, pair and SDC check reports and a MANIFEST, in `build/handoff/`, `build/sorrel_bpe_b4/handoff/` and `build/sorrel_bpe_1g25/handoff/`. The speed grade's files are named after the grade and hold the macro `sorrel_bpe`; its hand-off also holds the drop-in report against the LEF of `sorrel_bpe` |
| `make check-lef-dropin test-check-lef-dropin` | The drop-in check of two abstracts (the speed grade's against `sorrel_bpe`'s, or any two LEFs or DEFs named by `DROPIN_REFERENCE` and `DROPIN_CANDIDATE`), and its test with one east pin moved by a track |
| `make test-check-handoff-sdc test-check-pair-edges` | The hand-off SDC and pair checks, each seen to fail on a bad input |
| `make worst-paths hold-cells` | Worst path of each path group, and the hold cells by class, in the level's `timing/` folder |
| `make cell-classes test-cell-classes` | Cells and area of a netlist by class and unit (`CELLS_NETLIST`, default the routed one), and its bad-input test |
| `make power-classes gate-enables sram-hold` | Power of a sign-off run by class, unit and clock gate (`POWER_RUN`), the enable timing of every clock gate, and the SRAM input hold at FF |
| `make release-inputs` | Files changed since `RELEASE_COMMIT`, each against the inputs of the layout and of the sign-off run; `RELEASE_ARGS=--bench-release` allows the bench and its cases, and `--derivative design_b4.json` lists the derivative's own files apart |
| `make check-derived-top test-derived-top` | The derivative's top against what `scripts/derive_top.py` writes from `sorrel_bpe.sv`, and its stale-copy test |
| `make cases` | The bench's expected results for both bench sizes (`tests/cases/`, `tests/cases_b4/`), regenerated from the reference model |
| `make model-test` | Reference model tests |

`make placed-paths` gives the worst setup path of each group after
placement (`flow/placed_paths.tcl`), as the speed grade's trials used it.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking, budgets and the speed grade (section 16)
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/integration.rst](doc/integration.rst): integration notes for the row of four `sorrel_bpe`, the row of eight `sorrel_bpe_b4` and the row of four speed grades
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.7 to 1.0, their content, figures and open items
- [eco/README.rst](eco/README.rst): metal-only ECO patches and their format
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): every layout run and its record
