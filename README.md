# Sorrel-BPE

Sorrel-BPE (`sorrel_bpe`) is the uplink DMRS beam power estimator of a massive-MIMO
radio SoC, hardened as an arrayable ASAP7 macro at 1.125 GHz. Four copies abut in
a row between the beamformer and the uplink receiver. Each passes the 32-beam,
1,040-bit stream east unchanged, measures the power of the eight type 1
double-symbol DMRS codes on its eight beams over a slot, and merges its four
strongest beams per port into a report that travels east. The block holds nine
256x128 SRAMs and an AHB-Lite register file on a 400 MHz fabric clock.

![Routed layout (run r22)](doc/images/layout.png)

This is release 1.1 of the block, commit `839b13b`. Its layout is run r22,
built by `make layout` in the frozen outline of 187.7 x 236.3 um from commit
`3475cd6`, and the whole sign-off run on it gave **SIGNOFF PASS**, the lock and
the outline goal `die_area_um2` included, with the figures that
`runs/signoff.csv` holds. In a clean clone of `839b13b`, `make signoff`
rebuilt r22 byte for byte and gave SIGNOFF PASS again, the block's own checks
passed, and `make handoff` wrote the same hand-off (`runs/signoff_r22.rst`).
The commits after it add that record, four further DRC seeds and a
broken-chain test of the scan shift, and correct records and documents; none
changes an input of the layout or of the sign-off. Release 1.1 recovers cells
without a change of function, outline, pins, budgets or bench: the placed
cells fell from 75,584 to 64,107 (`runs/release_1_1.rst`). One planning figure is still missed, the
cell count, which stands in `signoff/pending`. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.0 is commit `8d35492`, with layout r21. A clean clone of that commit
rebuilds it with `make signoff` and `make handoff`, as the release notes
describe.

## Targets and results

Every figure comes from run r22 (the whole sign-off run, `runs/signoff_r22.rst`,
and the checks of `make checks handoff` on it) unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +26.3 / +202.6 / +249.0 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +23.1 / +16.3 / +7.3 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +204.9 ps at SS / +7.3 ps at FF |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk`, SS / TT / FF | <= 350 ps | 303.9 / 230.6 / 189.9 ps (with the 5% derate) |
| Clock skew, `clk`, SS / TT / FF | <= 80 ps | 47.1 / 41.5 / 39.1 ps |
| Clock-pin slew, `clk`, SS / TT / FF, func and shift | <= 60 ps | 49.2 / 40.8 / 39.0 ps in both modes |
| Clock-pin slew, `hclk`, SS / TT / FF, func and shift | <= 60 ps | 32.5 / 24.2 / 20.4 ps in both modes |
| Die area (frozen outline of r8) | <= 44,345.2 um2 | 44,345.1 um2 |
| SLVT share of cells | <= 35% | 6.7% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.55% VDD, 0.66% VSS (4.6 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 74.9 mW, estimate |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 95 cycles (50 in release 1.0) |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.49 / 0.33 / 0.29 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +446.7 / +65.2 ps (models), +447.3 / +65.1 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95% (two survivors, `runs/mutants_1_1.rst`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 54,647 synthesized, 64,107 placed (**missed**) |

Release 1.0 (r21) placed 75,584 cells. The three attempts of release 1.1,
each with its record in `runs/`, made the east stream, lane and merge arrival
registers hold the complement, raised the synthesis effort, shared one
divider and debias path in the slot end, and took the placer's own buffers
out. The worst path of each path group is in `runs/worst_paths_r22.rst`, and
the run table with the records of the runs that decided something is in
[runs/README.rst](runs/README.rst).

## Open items

- The cell count is 28% above the planned 50,000 as placed and 9% above it at
  synthesis, after the three attempts of release 1.1. Flops and logic are
  50,442 cells, register polarity inverters 4,432, and the clock tree, port,
  repair and hold cells 9,187 (`runs/release_1_1.rst`). The locked ceiling of
  100,000 holds.
- Two mutants of the new draw survive, in modules that release 1.1 did not
  change: no bench run makes a MASK_REJECT event, and a lane's comb sums need
  no reset (`runs/mutants_1_1.rst`). The bench is locked, so they stay open.
- The port registers' clock branch arrives last in r22, so 1,165 stream and
  report inputs carry a hold cell beside their delay cell. An early branch by
  design moved the hold cells to the links behind the west register, brought
  the skew to 78.2 ps of its 80 ps limit and put three clock pins over the
  slew limit (`runs/cells_a3_layout.rst`).
- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates. The worst hold path at FF
  (+7.3 ps) ends on an SRAM write-data pin.
- The sign-off DRC samples 92 of the die's 456 windows a run. Four further
  seeds ran on r22 and passed (`runs/drc_seeds_r22.rst`), but which windows
  the five draws share is not in the command's output.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_lane` and `bpe_power` repeats in shape.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, sign-off of lock, design, bench, mutants and coverage, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test. A fresh clone of commit `839b13b` ran it in 18 minutes with an empty HOME, beside a whole sign-off run |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make signoff` | The whole sign-off, then the block's own checks and views |
| `make checks` | Clock tree with clock-pin slew and its bad-input test, SLVT share, scan shift and its broken-chain test (`test-scan`), four-state checks |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and stand-alone func and shift SDC at SS, TT and FF, the model, pair and SDC check reports and a MANIFEST in `build/handoff/` |
| `make test-check-handoff-sdc test-check-pair-edges` | The hand-off SDC and pair checks, each seen to fail on a bad input |
| `make worst-paths hold-cells` | Worst path of each path group, and the hold cells by class, in `build/timing/` |
| `make cell-classes test-cell-classes` | Cells and area of a netlist by class and unit (`CELLS_NETLIST`, default the routed one), and its bad-input test |
| `make cases` | The bench's expected results, regenerated from the reference model |
| `make model-test` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/integration.rst](doc/integration.rst): integration notes for the row of four copies
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1 and 1.0, their content, figures and open items
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
