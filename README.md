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
outline, pins, ports and registers, and every cycle count at the ports but
the own list, which is ready two cycles later (specification, section 16.4).
All three have the same clocks, modes, registers and AHB-Lite budgets.

| `sorrel_bpe`, layout r26 | `sorrel_bpe_b4`, layout b4_8 | `sorrel_bpe_1g25`, layout g3 |
|---|---|---|
| ![Routed layout of sorrel_bpe (r26)](doc/images/layout.png) | ![Routed layout of sorrel_bpe_b4 (b4_8)](doc/images/layout_b4.png) | ![Routed layout of sorrel_bpe_1g25 (g3)](doc/images/layout_1g25.png) |

This is release 1.8. It fixes three faults of the RTL that every level
shares, and all three levels were laid out again from it with the flows of
release 1.7, as r26, b4_8 and g3 (`runs/rtl_faults_1_8.rst`). The control
takes a symbol's DMRS flag from its first sample for every load of the data
path, so a source may set the flag on the first sample alone (interface
specification, section 2.2). A second DMRS symbol that arrives in a slot
that is already void, such as the partner of a short first symbol, is
counted but stays out of the lanes and the sums, where it overwrote the
previous slot's sums while that slot's end still read them (specification,
section 8). After a fabric reset the status fields read zero until the next
snapshot (interface specification, section 7.2). The own tests of
`make faults test-faults` expose each fault on a copy of the RTL with the
fault put back. Every level stays a drop-in for its release 1.7 macro:
r26 and b4_8 keep the pins and outlines of r25 and b4_7, and g3 is frozen
to r26. After the release, the documents were corrected in two statements
that disagreed with the design and now state ten behaviours that they left
open, such as the counting of a skipped first symbol and the speed grade's
own list timing (release notes, section 1). The design and every figure are
unchanged.

Whole sign-off runs with `--record` gave **SIGNOFF PASS** on all three
layouts: 28 checks for r26 and b4_8, 29 for g3 with the frozen check that
holds its pins, pin order, ports and outline to r26 (`runs/signoff_1_8.rst`).
Every own check passed on all three. A clean clone rebuilt the three
layouts byte for byte and passed the whole sign-off with the record check
at every level (`runs/release_1_8.rst`). The figures below come from those
runs, on the files of commit `9fb70e6` (no input of the layouts or the
runs changed up to `16ec59b`), and from the own checks named in each row,
on the files of `8af6ed9` (the own fault tests and the reset phase sweep
repeated on `38e707f`, after their testbenches were folded). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.7 is commit `c15ab26` (layouts r25, b4_7 and g2, whose ECO
rehearsal patches are kept in `eco/release_1_7/`), release 1.6 commit
`4aeb83f` or later up to `dec4ecf` (ECO layouts r24e1 and b4_6e1), release
1.5 commit `9d0051e`, release 1.4 commit `747bdea`, release 1.3 commit
`0c68f07`, release 1.2 commit `18bdf0e`, release 1.1 commit `839b13b` and
release 1.0 commit `8d35492`. A clean clone of any of
these commits, with the locked files of its release beside it, rebuilds
that release with `make signoff` and `make handoff`, as the release notes
describe. Release 1.6 needs the locked files of its own commit with the
locked `tb/pending` of one row `*`.

## Targets and results of `sorrel_bpe`, layout r26

Every figure comes from the whole sign-off run of r26 with `--record`
(`runs/signoff_1_8.rst`, section 2) and the project's own checks on it
(section 4 there), unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| DMRS flag of a symbol's first sample alone, short first symbol behind a slot, status after a fabric reset | list and status as specified | pass (`make faults`); each test fails on the RTL with its fault put back (`make test-faults`) |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +46.4 / +187.3 / +236.0 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +22.2 / +17.0 / +9.0 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +175.9 ps at SS / +9.0 ps at FF |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps | 34.9 / 25.5 / 19.4 ps |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps, aim 50 ps slew | 324.8 / 62.6 / 48.4 ps (own clock tree check) |
| Clock gate enables, all 81, func and shift | >= 0 | +169.7 ps setup at SS, +61.8 ps hold at FF |
| SRAM input hold at FF | >= 0 | +8.8 ps |
| Stream and report ports, 444 ps in and out; AHB-Lite 1.375 ns | budget | met (sign-off `sdc`, `slack`) |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Die area (frozen outline of r8) | <= 44,345.2 um2 | 44,345.1 um2; pins and outline equal to r25's (`make check-lef-dropin` against the floorplan of `c15ab26`) |
| SLVT share of cells | <= 35% | 6.7% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.54% VDD, 0.59% VSS (4.1 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 47.91 mW, estimate |
| Spare islands | each type within about 18 um | 75 islands, 1,200 cells; worst distance 15.7 um |
| Metal-only ECO stage rehearsal | 0 cells added, moved or removed | pass, with its bad patches (`make eco-patch test-eco-patch`) |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 95 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.55 / 0.46 / 0.32 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +430.8 / +67.7 ps (models), +431.1 / +67.6 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF (`make handoff`) |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 100% / 95%; survivor 99 (mutant 98 of earlier releases) proved equivalent (`runs/mutants_1_3.rst`) |
| Reset phase sweep, `rst_n` low 16 cycles over 250 phases of `hclk` | pass | pass; 7 cycles fail (`make reset-phase test-reset-phase`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside, 92 of 456 windows), pass; DRC seeds 19 to 22 pass, 92 windows each (`make drc-seeds`) |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 50,554 synthesized, 60,056 placed with the spares, 58,856 without (**missed**) |

## Targets and results of `sorrel_bpe_b4`, layout b4_8

The sources of the figures are those of r26.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| DMRS flag, short first symbol, status after a fabric reset, port 7 ranking | as specified | pass (`make BLOCK=sorrel_bpe_b4 faults test-faults`) |
| Setup, func, SS / TT / FF | >= 0 | +47.9 / +197.2 / +244.8 ps |
| Hold, func, SS / TT / FF | >= 0 | +25.9 / +16.8 / +5.7 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +193.0 ps at SS / +5.7 ps at FF |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps | 20.4 / 12.4 / 11.2 ps |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps | 303.8 / 57.7 / 47.1 ps |
| Clock gate enables, all 53 / SRAM input hold at FF | >= 0 | +145.7 ps setup at SS, +90.1 ps hold at FF / +12.1 ps |
| Die area (frozen outline of b4_5) | <= 27,334.6 um2 | 27,334.6 um2 |
| SLVT share of cells | <= 35% | 8.4% |
| Static IR drop per rail | <= 3% | 0.75% VDD, 1.27% VSS (8.9 mV), estimate |
| Power, workload at TT | about 33 mW planned | 34.34 mW, estimate |
| Spare islands | each type within about 18 um | 59 islands, 944 cells; worst distance 15.5 um |
| Own list ready / report merge | <= 128 / 6 cycles | 59 / 5 (6 at worst) cycles |
| Liberty models against the block, SS / TT / FF | <= 10 ps | -0.54 / -0.50 / -0.40 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +410.0 / +57.0 ps (models), +410.8 / +57.0 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF (`make handoff`) |
| Pins and outline | equal to b4_7 | equal, 2,486 pins (`make check-lef-dropin` against the floorplan of `c15ab26`) |
| Coverage / mutants, all / control | >= 90% / 85% / 70% | 100% / 100% / 90%; survivors 98 (proved equivalent, `runs/proofs_1_4.rst`) and 106 (caught by the own test `port_seven_order`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside, 57 of 285 windows), pass; DRC seeds 19 to 22 pass, 57 windows each |
| Standard cells | about 50,000 as placed | 41,369 synthesized, 50,101 placed with the spares, 49,157 without |

## Targets and results of `sorrel_bpe_1g25`, layout g3

Every figure comes from the whole sign-off run of g3 with `--record`
(`runs/signoff_1_8.rst`) and the project's own checks on g3, unless the row
names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 800 ps / 2.5 ns | met |
| Drop-in for `sorrel_bpe`: pins, pin order, ports, outline | equal to r26 | frozen check, 0 changes |
| Top module, ID value | `sorrel_bpe`, 0x5B9E0908 | as stated; locked bench passes at 800 ps with the define |
| DMRS flag, short first symbol, status after a fabric reset, port 7 ranking | as specified | pass at 800 ps (`make BLOCK=sorrel_bpe_1g25 faults test-faults`) |
| Setup, func, SS / TT / FF | >= 0 | +21.9 / +146.8 / +197.3 ps |
| Hold, func, SS / TT / FF | >= 0 | +22.5 / +15.2 / +9.3 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +108.2 ps at SS / +9.3 ps at FF |
| Stream and report ports, 400 ps in and out; `rst_n` and crossings bounded at 800 ps | budget | met (sign-off `sdc`, `slack`) |
| Port register skew, `clk`, SS / TT / FF | <= 40 ps | 35.2 / 27.2 / 22.2 ps |
| SLVT share of cells | <= 35% | 6.9% |
| Static IR drop per rail | <= 3% | 0.71% VDD, 0.59% VSS (5.0 mV), estimate |
| Power, workload at TT, 1.25 GHz | about 55 mW planned | 54.88 mW, estimate |
| Own list ready after the last DMRS sample | <= 128 cycles | 97 cycles (77.6 ns) |
| Stream pass-through / DMRS symbol / merge | 2 / 3,276 / <= 6 cycles | 2 / 3,276 / 5 (6 at worst) |
| Reset, `rst_n` low 16 cycles (12.8 ns) over 250 phases of `hclk` | pass | pass; 8 cycles fail (`make BLOCK=sorrel_bpe_1g25 reset-phase test-reset-phase`) |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 100% / 95%; survivor 101 (survivor 100 of release 1.7) caught by the proof `lane_pipeline` |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside, 92 of 456 windows), pass; DRC seeds 19 to 22 pass, 92 windows each |
| Standard cells | about 61,000 as placed, ceiling 100,000 | 51,177 synthesized, 61,902 placed with the spares, 60,702 without |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps, aim 50 ps slew | 328.3 / 62.9 / 52.6 ps (own clock tree check); TT 242.9 / 47.3 / 46.7, FF 197.2 / 40.7 / 45.1 ps |
| Clock gate enables, all 90, func and shift | >= 0 | +122.9 ps setup at SS, +67.7 ps hold at FF |
| SRAM input hold at FF | >= 0 | +11.5 ps |
| Scan shift through every chain, four-state | pass | pass, 15,969 flops on the chains; four-state pass on the RTL and the netlist |
| Spare islands | each type within about 18 um | 75 islands, 1,200 cells; worst distance 15.5 um |
| Liberty models against the block at 800 ps, SS / TT / FF | <= 10 ps | 0.49 / 0.33 / 0.31 ps |
| Abutted pair of two speed grades at 800 ps, setup at SS / hold at FF | >= 0 | +346.5 / +63.8 ps (models), +347.1 / +63.8 ps (flat) |
| Proofs, injection run, reset phase sweep, own fault tests, ECO stage rehearsal | pass | pass, each with its bad inputs |
| Hand-off SDC against `constraints/`, every port, at 800 ps | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Hand-off LEF against that of `sorrel_bpe` (size, every pin's layers and shapes, supply pins) | equal | equal, 2,486 pins (drop-in report of `make handoff`) |

## Open items

Of `sorrel_bpe`:

- The cell count is 18% above the planned 50,000 as placed (58,856 without
  the 1,200 spare cells, 60,056 with them), and the synthesized netlist
  (50,554) is 1% above it after the fix (`placed_cells` in `tb/pending`, the
  project's list of open items at the path of the locked list). The locked
  ceiling of 100,000 holds.
- The port register skew of r26 is 34.9 ps at SS, within the limit of 44.4
  ps, where r25 had 15.0 ps. One leaf of the port registers' single clock
  region arrives about 35 ps before their mean. The derivative's split of
  that region into two segments was not tried, because the flows stay as
  they are in this release. The speed grade has the same cause, at 35.2 ps
  against its limit of 40 ps.
- The sign-off command still counts survivor 99, mutant 98 of earlier
  releases. It is proved equivalent at the ports, with three points that
  rest on reading the RTL (`runs/proofs_1_3.rst`, section 5). The proof of
  the power unit was decided by Yices alone.
- EXTRA, CUT and TIMEOUT are not taken to 255 by any run (255 events cost
  210,000 to 1,670,000 cycles), so the upper bits of their read paths are
  unchecked. This holds for the other levels too.

Of `sorrel_bpe_b4`:

- The columns beside the SRAM row are 20.2 um wide instead of about 23 um,
  because the synthesized cells came out smaller than planned. They hold the
  register columns.
- The sign-off command counts survivors 98 and 106. 98 is proved to change
  no output (`runs/proofs_1_4.rst`). 106 is a real fault in port 7's
  ranking, which the locked testbench does not catch. The own test
  `port_seven_order` catches it at every level, but the command runs the
  locked testbench alone.
- The sign-off's equivalence of the RTL and the netlist rests one of 35,228
  compare points (`u_core.u_gold.row_sum[13]`) on 20,000 random cycles.
- At 4 beams some 3-bit lane indices can point past the 4-entry arrays of the
  accumulator, slot end and store (lanes 4 to 7). Read by hand, the RTL never
  uses such a value (`runs/proofs_1_4.rst`). Simulation gives x there, and
  the equivalence job takes x as free.

Of `sorrel_bpe_1g25`:

- The added stages did not raise the routed worst slack in release 1.7, and
  g3 signed off at +21.9 ps (`runs/speed_grade_1_7.rst`).
- The sign-off command counts survivor 101 (survivor 100 of release 1.7), a
  real fault that the locked testbench cannot expose. The proof
  `lane_pipeline` catches it, but covers one lane behind the real control;
  the speed grade's core wiring, store and power unit are covered by the
  bench, the equivalence and the mutants alone.
- The clock-pin slew of g3 at SS is 52.6 ps, within the limit of 60 ps and
  above the aim of 50 ps, at the same SRAM gate branch as in g2.
- The reset derivation's extra cycles for metastability (one for
  `req_sync`, one for the pin) come from the derivation; simulation shows
  the other cycles (specification, section 9.2).
- The placed count, 61,902 with the spares, is 1% above the estimate of
  61,000, under the ceiling of 100,000.

Of every level:

- The own fault tests compare slot lists against the design's own reference
  run, not the model, with one set of settings (DMRS_LAST 3, N_ID 0, beam
  group 0, head instance), and the status test finds its reset points by a
  signal inside the design (`runs/rtl_faults_1_8.rst`, section 3).
- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates.
- The sign-off DRC samples a fifth of the windows a run. Four further seeds
  (19 to 22) passed on each of r26, b4_8 and g3 (`runs/signoff_1_8.rst`),
  but which windows the draws share is not in the command's output.
- The stream and report inputs are padded to a hold margin of 5 ps instead of
  10 ps. A layout whose flow-to-sign-off difference is larger would show it
  as a thinner sign-off hold figure there.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_store` and `bpe_power` repeats in shape.
- A write of 16 or more to BEAM_GROUP wraps modulo 16, so firmware must
  refuse groups from 16 up itself (DR-23).

Closed in release 1.8: the DMRS flag of later samples, the voided partner
that overwrote the previous slot's sums, the status copy after a fabric
reset, and r25's clock-pin slew above the aim (r26 48.4 ps).

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Yosys with sby, Z3 and Yices, Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, the derived top's check and its bad input, then for the three levels side by side the sign-off of lock, design, bench, mutants and coverage, the function checks, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test. A fresh clone of commit `d97973a` with an empty HOME and only the system's paths ran it in 21 minutes (1,288 s), as one of `38e707f` did in 1,331 s; the later commits change documents alone |
| `make BLOCK=sorrel_bpe_b4 ...`, `make BLOCK=sorrel_bpe_1g25 ...` | Any target below for the derivative or the speed grade, in `build/sorrel_bpe_b4/` or `build/sorrel_bpe_1g25/`; without `BLOCK`, a target acts on `sorrel_bpe` in `build/`, except `ci`, `signoff` and `handoff`, which run every level |
| `make function-checks` | `proofs test-proofs`, `inject inject-verilator test-inject`, `reset-phase test-reset-phase` and `faults test-faults`: for `sorrel_bpe` the mask proof, the chain for mutant 98 and the structural check; for the derivative the mask proof at 4 beams and the proofs of its survivors 98, 104 and 110; for the speed grade the mask proofs and the proof of its lane pipeline, which its survivor 101 fails; each with a bad input that must fail; then the fault-injection run in the simulator and in Verilator, the reset phase sweep, and the own fault tests (`tests/faults/`) of the DMRS flag of a symbol's later samples, of a short first DMRS symbol directly behind a slot's last DMRS sample, of the status copy after a fabric reset and of port 7's ranking, with their bad inputs (copies of the RTL with the three faults put back, and with the derivative's survivor 106) |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make eco-patch test-eco-patch eco-signoff` | The metal-only ECO stage on the patch that `PATCH` names (default the level's rehearsal patch), its bad patches, and the ECO sign-off run; `eco-check` validates a patch against the base alone, and `eco-rehearsal-patch` chooses the rehearsal net anew |
| `make signoff` | For each level, the whole sign-off of its layout, then its own checks, the views, the hand-off checks' bad inputs, the function checks and the ECO rehearsal with its bad patches. The speed grade's run builds the `sorrel_bpe` layout first. The run takes `SIGNOFF_JOBS` cores (6). A clean clone of `c7832d8` ran it for the three levels side by side at 5 cores each, and then `make handoff`, in 1 h 40 min: SIGNOFF PASS for all three with the record check, and every own check passed except the fault tests' bad input, whose patch was stale; with it made again (`53796ed`) the function checks and the ECO rehearsal passed in the same clone (`runs/release_1_8.rst`) |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.8 to 1.0, their content, figures and open items
- [eco/README.rst](eco/README.rst): metal-only ECO patches and their format
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): every layout run and its record
