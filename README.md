# Sorrel-BPE

Sorrel-BPE (`sorrel_bpe`) is the uplink DMRS beam power estimator of a massive-MIMO
radio SoC, hardened as an arrayable ASAP7 macro at 1.125 GHz. Four copies abut in
a row between the beamformer and the uplink receiver. Each passes the 32-beam,
1,040-bit stream east unchanged, measures the power of the eight type 1
double-symbol DMRS codes on its eight beams over a slot, and merges its four
strongest beams per port into a report that travels east. The block holds nine
256x128 SRAMs and an AHB-Lite register file on a 400 MHz fabric clock.

![Routed layout (run r8)](doc/images/layout.png)

The block gives **SIGNOFF PASS** on run r8, built by `make layout` from commit
`4568bf0` (RTL frozen at `a7955f4`) and signed off with the figures that
`runs/signoff.csv` now holds. A clean checkout of that commit rebuilt the same
netlist, DEF, GDS and SPEF byte for byte, and in a clean clone of `a944687` the
whole sign-off, record included, gave SIGNOFF PASS again. The block's own checks
pass on r8 too.
One planning figure is missed: the cell count, which stands in `signoff/pending`.

## Targets and results

Every figure comes from run r8 (the whole sign-off run and the checks of
`make checks views check-models check-pair` on it) unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +38.5 / +174.7 / +231.8 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +29.9 / +17.4 / +10.5 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +197.3 ps at SS / +10.5 ps at FF |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk` | <= 350 ps | 319.6 ps at SS, 189.4 ps at FF (with the 5% derate) |
| Clock skew, `clk` | <= 80 ps | 33.5 ps at SS, 26.2 ps at FF |
| Clock slew at clock pins, TT | <= 60 ps | 27.8 ps |
| SLVT share of cells | <= 35% | 5.5% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.65% (4.5 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 76.0 mW, estimate |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 50 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.51 / 0.32 / 0.31 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +369.5 / +75.5 ps (models), +369.6 / +75.4 ps (flat) |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 100% |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 65,842 synthesized, 79,454 placed (**missed**) |

The layout is 187.7 x 236.3 um. The run table and the records of the runs
that decided something are in [runs/README.rst](runs/README.rst).

## Open items

- The cell count is 59% above the planned 50,000 as placed and 32% above it at
  synthesis (`runs/synthesis_first.rst`). The flops match the plan, and the
  excess lies in the inverters behind the QN-only scan flops, the slot end's
  dividers, the accumulator and the merge. The locked ceiling of 100,000 holds.
- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates.
- The sign-off DRC deck ran on 92 of the die's 456 windows, as the command
  samples them. The equivalence job treats an x of the RTL as free.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, sign-off of lock, design, bench, mutants and coverage, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets. A fresh clone of commit `f226956` ran it in 12 minutes with an empty HOME |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make signoff` | The whole sign-off, then the block's own checks and views |
| `make checks` | Clock tree, SLVT share, scan shift and four-state checks |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff/` |
| `make cases` | The bench's expected results, regenerated from the reference model |
| `make model-test` | Reference model tests |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
