# Sorrel-BPE

Sorrel-BPE (`sorrel_bpe`) is the uplink DMRS beam power estimator of a massive-MIMO
radio SoC, hardened as an arrayable ASAP7 macro at 1.125 GHz. Four copies abut in
a row between the beamformer and the uplink receiver. Each passes the 32-beam,
1,040-bit stream east unchanged, measures the power of the eight type 1
double-symbol DMRS codes on its eight beams over a slot, and merges its four
strongest beams per port into a report that travels east. The block holds nine
256x128 SRAMs and an AHB-Lite register file on a 400 MHz fabric clock.

![Routed layout (run r7)](doc/images/layout.png)

The design is **not signed off**. The figures below come from commit `b5390df`
(RTL, constraints and flow) and the layout run r7 built from it; the open items
follow the table.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `clk` | 888.8 ps | met | sign-off timing on r7 |
| Setup at SS, func (5% OCV, 27 ps) | >= 0 | +23.3 ps | sign-off timing on r7 |
| Hold at SS / TT / FF, func | >= 0 | +31.7 / +17.9 / +9.3 ps | sign-off timing on r7 |
| Setup and hold, shift | >= 0 | failed on two `rst_n` paths; constraints fixed, rerun pending | sign-off timing on r7 |
| Slew, capacitance, fanout | Liberty and SDC | pass | sign-off timing on r7 |
| Clock insertion delay, `clk` | <= 350 ps | 326.8 ps at SS, 196.4 ps at FF | `make check-clock-tree` on r7 |
| Clock skew, `clk` | <= 80 ps | 35.9 ps at SS | `make check-clock-tree` on r7 |
| SLVT share | <= 35% | 3.5% | `make check-slvt` on r7 |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit | bench `test=workload` |
| DMRS symbol | 3,276 cycles | 3,276 cycles | bench `test=workload` |
| Own list ready | <= 128 cycles | 50 cycles | bench, every run |
| Report merge | <= 6 cycles | 5 cycles (workload), 6 (west) | bench |
| Static IR drop per rail | <= 3% | 1.15% VDD, 1.59% VSS (estimate, 20% activity) | flow estimate on r7 |
| Standard cells | about 50,000 | 65,851 synthesized, about 87,500 placed | syn2, r7 |
| Nine 256x128 SRAMs | 9 | 9 | r7 |
| Router DRC, global-route overflow | 0 | 0, 0 | r7 |
| Model check of the Liberty views | <= 10 ps | not yet run on the block | |
| Abutted pair, setup SS / hold FF | >= 0 | not yet run on the block | |

Runs are described in [runs/README.rst](runs/README.rst).

## Open items

- The whole sign-off run has not yet given a verdict on r7; shift-mode reset
  paths failed before the constraints fix (`runs/signoff_r3_shift_reset.rst`).
- The cell count is far above the planned 50,000 (`runs/synthesis_first.rst`).
  About 12,400 of the placed cells are hold cells on scan links.
- Power and IR drop at the workload's activity, the Liberty model check and the
  abutted pair have not been run on the routed block yet.
- Coverage has not been measured, and the RTL is not frozen.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command: model tests, sign-off of lock, design, bench and mutants, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make signoff` | The whole sign-off, then the block's own checks and views |
| `make checks` | Clock tree, SLVT share, scan shift and four-state checks |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make model-test` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
