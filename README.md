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

| `sorrel_bpe`, ECO layout r24e1 | `sorrel_bpe_b4`, ECO layout b4_6e1 |
|---|---|
| ![Routed layout of sorrel_bpe (base r24)](doc/images/layout.png) | ![Routed layout of sorrel_bpe_b4 (base b4_6)](doc/images/layout_b4.png) |
| ![Spares used by the BEAM_GROUP range ECO in r24e1, with its new nets](doc/images/eco_close.png) | ![Spares used by the BEAM_GROUP range ECO in b4_6e1, with its new nets](doc/images/eco_close_b4.png) |

This is release 1.6. It fixes the range of BEAM_GROUP in both blocks by a
functional metal-only ECO, `beam_group_range`, on the base layers of release
1.5 (layouts r24 and b4_6): BEAM_GROUP becomes a 4-bit field, and APPLY
answers ERROR for 4 to 15 in `sorrel_bpe` and 8 to 15 in `sorrel_bpe_b4`
(interface specification, section 5.1). The new bit is one register of the
register file, with its enable, synchronous reset, read and legal-set term,
built from 11 spares of two islands in `sorrel_bpe` and 12 spares of three
islands in the derivative, and cut into scan chain 15. No cell was added,
removed, moved or resized. `rtl/`, the synthesis and flow scripts, both
synthesized netlists and the base layouts stay those of release 1.5. The RTL,
model and bench changes are patches in [eco/beam_group_range/](eco/beam_group_range)
that make applies to a copy (specification, section 15). Release 1.6 hands
off the ECO layouts r24e1 and b4_6e1.

The whole sign-off runs of r24e1 and b4_6e1 with `--record`, under their ECO
configurations (locked limits, the patched bench on the patched RTL, the
reference netlist of the patched copy, the frozen base layers, pins, ports
and outline, and the ECO's goals), gave **SIGNOFF PASS**, 29 checks each
(`runs/signoff_1_6.rst`), and every own check of the project passed on both,
with the spare check in its mode for patched layouts. `make handoff` wrote
both hand-offs from the ECO layouts, with chain 15 one flop longer (303).
A clean clone of commit `4aeb83f`, with the locked files beside it, ran
`make signoff` for each block side by side and then `make handoff`: SIGNOFF
PASS for all four configurations (both base layouts, both ECO layouts), every
own check passed, and both hand-offs were written, in 2 h 41 min for
`sorrel_bpe` and 2 h 7 min for the derivative (`runs/signoff_1_6.rst`,
section 5).
The figures below come from the files of commit `c6bbb38`, on which the ECO
layouts and their sign-off runs were made; the commits after it changed no
input of those runs. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.5 is commit `9d0051e`: layouts r24 and b4_6 with spare islands in
their base layers, the metal-only ECO stage and its rehearsal, SIGNOFF PASS
on both (`runs/signoff_1_5.rst`, `runs/release_1_5.rst`).

Release 1.4 is commit `747bdea`, release 1.3 commit `0c68f07`, release 1.2
commit `18bdf0e`, release 1.1 commit `839b13b` and release 1.0 commit
`8d35492`, with layouts r23 and b4_5, r23, r23, r22 and r21. Release 1.5's
base layouts r24 and b4_6 are also rebuilt by the commits of release 1.6. A clean clone
of any of these commits, with the locked files of its release beside it,
rebuilds that release with `make signoff` and `make handoff`, as the release
notes describe. The lock of release 1.5 holds the testbench and case folders
of 1.4 unchanged and adds the derivative's die goal and the locked list of
open items, so the older commits are checked against their own locked files.

## Targets and results of the ECO layout r24e1 (`sorrel_bpe`)

Release 1.6 hands off r24e1. Every figure comes from the whole sign-off run
of its ECO configuration with `--record` (`runs/signoff_1_6.rst`), the ECO
record (`runs/eco_1_6.rst`) and the project's own checks on it (`make
fix-checks`, `make handoff`), unless the row names another. Figures that the
ECO cannot move and that no check measured again are those of r24, below.

| Target | Limit | Result |
|---|---|---|
| BEAM_GROUP range, ERROR for 4 to 15, 16 taken as group 0 | bench | pass, patched bench on the patched RTL and the ECO netlist (bench, gatesim) |
| Metal only: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (frozen, base layers, pins, ports and outline unchanged) |
| Rerouted nets | at most the 30 the patch names | 29 |
| Equivalence to the reference netlist of the patched RTL, and to the patched RTL | proof | pass (equiv, rtl) |
| Setup, func, SS / TT / FF | >= 0 | +22.5 / +169.0 / +225.0 ps (as r24) |
| Hold, func, SS / TT / FF | >= 0 | +28.0 / +17.0 / +9.0 ps (r24: +17.1 at TT) |
| Setup / hold, shift (100 MHz) | >= 0 | +196.0 ps at SS / +9.0 ps at FF (as r24) |
| Joined paths, SS: `ahb_wdata` to response registers / read of bit 3 | >= 0 | +480.1 / +399.4 ps (flow timer, `make fix-paths`; r24 +528.9 / +513.8) |
| New register: D hold / scan link hold at FF | >= 0 | +21.9 / +18.9 ps (flow timer) |
| Port register skew, `clk`, SS | <= 44.4 ps | 27.4 (19.3 / 14.3 at TT / FF, as r24) ps |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps | 328.3 / 56.7 / 44.9 ps; `hclk` 309 sinks, 2.2 ps skew |
| Clock gate enables, all 81 / SRAM input hold at FF | >= 0 | +218.5 ps setup at SS, +82.8 ps hold at FF / +10.2 ps |
| Scan shift through every chain | pass | pass; chain 15 of 303 flops, 14,038 on the chains |
| Four-state, patched RTL and ECO netlist | no unknown output | pass, BEAM_GROUP read known after reset; fails with the new register unreset |
| Spare check, patched layout | used spares named, others tied and open, 18 um | pass; 11 used, worst distance to a free spare 15.5 um; fails on a used spare that the patch does not name |
| SLVT share | <= 35% | 7.7% |
| Static IR drop per rail | <= 3% | 0.54% VDD, 0.51% VSS, estimate |
| Power, workload at TT | about 100 mW planned | 47.97 mW, estimate |
| Coverage / mutants, all / control (patched bench) | >= 90% / 85% / 70% | 100% / 100% / 95%; survivor 98 (release 1.4's 31 no longer drawn) |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.54 / 0.33 / 0.33 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +398.5 / +74.2 ps (models), +399.0 / +74.2 ps (flat) |
| Hand-off SDC against `constraints/` | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass; DRC seeds 19 to 22 pass (92 of 456 windows each; 21 and 22 on the clean clone's r24e1) |

## Targets and results of the ECO layout b4_6e1 (`sorrel_bpe_b4`)

Release 1.6 hands off b4_6e1. The sources of the figures are those of r24e1.

| Target | Limit | Result |
|---|---|---|
| BEAM_GROUP range, ERROR for 8 to 15, 16 taken as group 0 | bench | pass, patched bench on the patched RTL and the ECO netlist (bench, gatesim) |
| Metal only: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (frozen, base layers, pins, ports and outline unchanged) |
| Rerouted nets | at most the 32 the patch names | 30 |
| Equivalence to the reference netlist of the patched RTL, and to the patched RTL | proof | pass (equiv, rtl) |
| Setup, func, SS / TT / FF | >= 0 | +41.1 / +184.6 / +235.6 ps (as b4_6) |
| Hold, func, SS / TT / FF | >= 0 | +14.0 / +11.7 / +9.6 ps (as b4_6) |
| Setup / hold, shift (100 MHz) | >= 0 | +224.6 ps at SS / +5.2 ps at FF (as b4_6) |
| Joined paths, SS: `ahb_wdata` to response registers / read of bit 3 | >= 0 | +549.9 / +405.7 ps (flow timer; b4_6 +603.5 / +534.2) |
| New register: D hold / scan link hold at FF | >= 0 | +24.3 / +18.2 ps (flow timer) |
| Port register skew, `clk`, SS | <= 44.4 ps | 32.5 ps |
| Clock insertion / skew / pin slew, `clk`, SS | <= 350 / 80 / 60 ps | 331.9 / 60.2 / 45.1 ps; `hclk` 309 sinks, 3.0 ps skew |
| Clock gate enables, all 53 / SRAM input hold at FF | >= 0 | +144.4 ps setup at SS, +97.6 ps hold at FF / +23.6 ps |
| Scan shift through every chain | pass | pass; chain 15 of 303 flops, 11,094 on the chains |
| Four-state, patched RTL and ECO netlist | no unknown output | pass, fails with the new register unreset |
| Spare check, patched layout | used spares named, others tied and open, 18 um | pass; 12 used, worst distance to a free spare 15.4 um (19.2 um before one NAND2 moved to island 031) |
| SLVT share | <= 35% | 12.9% |
| Static IR drop per rail | <= 3% | 0.70% VDD, 1.42% VSS, estimate |
| Power, workload at TT | about 33 mW planned | 34.45 mW, estimate (power classes 34.454 of 34.454 mW) |
| Coverage / mutants, all / control (patched bench) | >= 90% / 85% / 70% | 100% / 96.7% / 85%; survivors 32 (release 1.4's 31), 98, 104, 110 |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.57 / 0.37 / 0.34 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +403.4 / +70.2 ps (models), +403.9 / +70.2 ps (flat) |
| Hand-off SDC against `constraints/` | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside), pass; DRC seeds 19 to 22 pass (57 of 285 windows each) |

## Targets and results of `sorrel_bpe`, base layout r24 (release 1.5)

Every figure comes from layout r24: the whole sign-off run with `--record`
(`runs/signoff_1_5.rst`), the layout and spare records
(`runs/layout_1_5.rst`, `runs/spares_1_5.rst`) and the project's own checks
on it (`make checks views check-models check-pair`), unless the row names
another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +22.5 / +169.0 / +225.0 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +28.0 / +17.1 / +9.0 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +196.0 ps at SS / +9.0 ps at FF |
| Clock gate enables, all 81, func and shift | >= 0 | +218.5 ps setup at SS, +82.8 ps hold at FF (`make gate-enables`) |
| SRAM input hold at FF | >= 0 | +10.2 ps (`make sram-hold`) |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps, aim 34.4 | 27.4 / 19.3 / 14.3 ps (r23: 40.9 ps at SS) |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk`, SS / TT / FF | <= 350 ps, aim 340 | 328.3 / 244.1 / 196.3 ps (with the 5% derate) |
| Clock skew, `clk`, SS / TT / FF | <= 80 ps, aim 70 | 56.7 / 44.4 / 37.1 ps (r23: 68.6 ps at SS) |
| Clock-pin slew, `clk`, SS / TT / FF, func and shift | <= 60 ps, aim 50 | 44.9 / 37.5 / 35.5 ps (r23: 51.2 ps at SS) |
| Die area (frozen outline of r8) | <= 44,345.2 um2 | 44,345.1 um2 |
| SLVT share of cells | <= 35% | 7.7% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.54% VDD, 0.51% VSS (3.8 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 100 mW planned | 47.97 mW (r23: 47.92 mW), estimate |
| Spare islands | pitch <= about 25 um, each type within about 18 um | 75 islands, 1,200 cells, 176.1 um2 (1.73% of the cell area); worst distance 15.5 um |
| Spare cells, leakage at TT / power on the workload | none planned | 0.73 uW / 0.001 mW (power classes) |
| Hold cells on input-port paths | about as few as r23 (14) | 14 of 700 (`make hold-cells`) |
| Metal-only ECO rehearsal, frozen base layers | 0 cells added, moved or removed | 0; 4 nets rerouted; frozen, equiv, slack, electrical, routing, LVS, DRC pass (`runs/eco_1_5.rst`) |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 95 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.54 / 0.33 / 0.33 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +398.5 / +74.2 ps (models), +399.0 / +74.2 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95%, the draw and survivors of release 1.4; survivor 31 caught by the injection run, 98 proved equivalent (`runs/mutants_1_3.rst`) |
| Bench runs, RTL simulation | <= 12 runs, 40 s | 9 runs |
| Event counters held at 255 by a run | none | 7 of 10 (EXTRA, CUT, TIMEOUT read at 1, 1, 5) |
| No taken set with eight ports, from the ports | proof | unbounded proof passes (`make proofs`) |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside, five draws of windows), pass |
| Nine 256x128 SRAMs | 9 | 9 |
| Standard cells | about 50,000 | 49,552 synthesized, 59,574 placed with the spares, 58,374 without (**missed** as placed) |

## Targets and results of `sorrel_bpe_b4`, base layout b4_6 (release 1.5)

Every figure comes from layout b4_6: the whole sign-off run with `--record`
(`runs/signoff_1_5.rst`), the layout and spare records and the project's own
checks on it (`make BLOCK=sorrel_bpe_b4 checks views check-models
check-pair`), unless the row names another.

| Target | Limit | Result |
|---|---|---|
| Clock `clk` / `hclk` | 888.8 ps / 2.5 ns | met |
| Setup, func, SS / TT / FF (5% OCV, 27 ps) | >= 0 | +41.1 / +184.6 / +235.6 ps |
| Hold, func, SS / TT / FF (8 ps) | >= 0 | +14.0 / +11.7 / +9.6 ps |
| Setup / hold, shift (100 MHz) | >= 0 | +224.6 ps at SS / +5.2 ps at FF |
| Clock gate enables, all 53, func and shift | >= 0 | +144.4 ps setup at SS, +97.6 ps hold at FF |
| SRAM input hold at FF | >= 0 | +23.6 ps |
| Stream and report ports, 444 ps in and out | budget | met (sign-off `sdc`, `slack`) |
| Port register skew, `clk`, SS / TT / FF | <= 44.4 ps, aim 34.4 | 32.5 / 22.3 / 15.5 ps (b4_5: 41.6 ps at SS) |
| AHB-Lite ports, 1.375 ns in and out | budget | met |
| Slew, capacitance, fanout | Liberty and SDC | pass |
| Clock insertion delay, `clk`, SS / TT / FF | <= 350 ps, aim 340 | 331.9 / 245.3 / 199.2 ps |
| Clock skew, `clk`, SS / TT / FF | <= 80 ps, aim 70 | 60.2 / 41.3 / 33.1 ps |
| Clock-pin slew, `clk`, SS / TT / FF, func and shift | <= 60 ps, aim 50 | 45.1 / 38.1 / 35.7 ps |
| Die area (frozen outline of b4_5) | <= 27,334.6 um2 | 27,334.6 um2 |
| SRAM row and register columns | centred, about 23 um columns | 104.6 um row, columns 20.2 um |
| Global-route overflow | 0 | 0 |
| SLVT share of cells | <= 35% | 12.9% |
| Static IR drop per rail, 2 mW per SRAM | <= 3% | 0.70% VDD, 1.42% VSS (9.9 mV), estimate: typical-only SRAM view |
| Power, workload at TT | about 33 mW planned | 34.45 mW (b4_5: 34.27 mW), estimate |
| Spare islands | pitch <= about 25 um, each type within about 18 um | 59 islands, 944 cells, 138.5 um2 (1.64% of the cell area); worst distance 15.4 um |
| Spare cells, leakage at TT / power on the workload | none planned | 0.58 uW / 0.001 mW (power classes) |
| Hold cells on input-port paths | about as few as r23 (14) | 17 of 564 (b4_5: 531 of 993) |
| Metal-only ECO rehearsal, frozen base layers | 0 cells added, moved or removed | 0; 4 nets rerouted; frozen, equiv, slack, electrical, routing, LVS, DRC pass |
| Stream pass-through | fixed, <= 4 cycles | 2 cycles, every bit |
| DMRS symbol, back to back | 3,276 cycles | 3,276 cycles |
| Own list ready after the last DMRS sample | <= 128 cycles | 59 cycles |
| Report merge per west word | <= 6 cycles | 5 (workload), 6 at worst |
| Row of eight to the east copy, head off | every copy merges without LATE | pass (bench run `row`) |
| Liberty models against the block, SS / TT / FF | <= 10 ps | 0.57 / 0.37 / 0.34 ps |
| Abutted pair, setup at SS / hold at FF | >= 0 | +403.4 / +70.2 ps (models), +403.9 / +70.2 ps (flat) |
| Hand-off SDC against `constraints/`, every port | <= 1 ps | 0.000 ps in func and shift at SS, TT and FF |
| Coverage, lines and branches | >= 90% | 100%, 100% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 85%, the draw and survivors of release 1.4; survivor 31 caught by the injection run, 98, 104 and 110 proved (`runs/proofs_1_4.rst`) |
| Bench runs, RTL simulation | <= 12 runs, 40 s | 10 runs |
| Router DRC, kit DRC, LVS | 0 | 0, 0 (stock rules aside, five draws of windows), pass |
| Five 256x128 SRAMs | 5 | 5 |
| Standard cells | about 50,000 as placed (estimate corrected in 1.4) | 41,546 synthesized, 50,909 placed with the spares, 49,965 without |

## Open items

Of `sorrel_bpe`:

- The cell count is 17% above the planned 50,000 as placed (58,374 without
  the 1,200 spare cells, 59,574 with them), though the synthesized netlist
  (49,552) is below it (`placed_cells` in `tb/pending`, the project's list of
  open items at the path of the locked list). The locked ceiling of 100,000
  holds.
- The sign-off command still counts mutants 31 and 98 as survivors. 31 is
  caught by the separate injection run, and 98 is proved equivalent at the
  ports, with three points that rest on reading the RTL
  (`runs/proofs_1_3.rst`, section 5). The proof of the power unit was decided
  by Yices alone.
- EXTRA, CUT and TIMEOUT are not taken to 255 by any run (255 events cost
  210,000 to 1,670,000 cycles), so the upper bits of their read paths are
  unchecked. This holds for the derivative too.

Of `sorrel_bpe_b4`:

- The placed count, 49,965 without spares, is 9% above the first estimate of
  46,000 and at the corrected estimate of about 50,000, because releases 1.1
  and 1.2 shrank the units that scale with the beams (`runs/synthesis_b4.rst`).
  The ceiling of 92,000 holds.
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
- The worst hold of b4_6 is +5.2 ps, in shift at FF from `rst_n`, against
  +9.6 ps in b4_5. It passes, with less room.

Of both:

- The plan expected about 80 islands in `sorrel_bpe` and about 50 in the
  derivative. r24 holds 75 and b4_6 holds 59, because the derivative's
  columns beside its SRAM row need a pitch of 15 um for the 18 um distance
  (`runs/spares_1_5.rst`).
- The stream and report inputs are padded to a hold margin of 5 ps instead of
  10 ps, the largest measured difference between the flow and the sign-off on
  them being 4.4 ps (b4_5). A layout whose difference is larger would show it
  as a thinner sign-off hold figure there.
- The SRAMs have a typical-only timing and power view, so every path through
  them and the power and IR figures are estimates.
- The sign-off DRC samples a fifth of the windows a run. Four further seeds
  passed on each layout (`runs/release_1_5.rst`), but which windows the draws
  share is not in the command's output.
- The equivalence job treats an x of the RTL as free.
- The narrowing logic of `bpe_store` and `bpe_power` repeats in shape.

Of the BEAM_GROUP range ECO (release 1.6):

- A write of 16 or more wraps modulo 16 and is taken as its low four bits, so
  firmware must refuse groups from 16 up itself (DR-23). Refusing every value
  from bit 3 up would need an OR of 29 data bits.
- The holding set and the compute side keep three bits. No bench check can
  see that bit 3 stays out of the holding set, and the two fabric-reset
  checks and the 16 + G check of the bench patch cannot fail on the base RTL
  (they were seen to fail on a bench without the resets and on a mutant).
- The proofs and the injection run of the survivors run on the base RTL; the
  patched RTL changes none of their modules.
- The spare patches are written by hand from the base netlists, and the
  router's neighbour nets were named after trial runs of the stage. The goal
  bounds the rerouted nets by the named ones (29 of 30, 30 of 32), since a
  named neighbour can come back on its old tracks.
- The joined paths and the new register's hold are read with the flow's
  timer and extraction (`make fix-paths`); the sign-off checks every path
  but reports only the worst.
- The sign-off DRC samples a fifth of the windows a run; the four further
  seeds of each ECO layout passed, but which windows the draws share is not
  in the command's output.

Closed in release 1.6: the BEAM_GROUP range of both blocks (group 8 and up
refused), and the open items of the ECO rehearsal: a spare flop is hooked to a
clock leaf and chain 15, make applies an RTL patch to a copy, the ECO
layouts had the whole sign-off, and the spare check runs on patched layouts.
The whole `make signoff` of a clean clone, all four configurations with
every own check, ran in this release (`runs/signoff_1_6.rst`, section 5, with
the one point where it stopped for a missing Python package).
Closed in release 1.5: the port register margins of both blocks (DR-19), the
derivative's input-port hold cells, and its outline goal.

## Building

The project needs the machine's `signoff` command, OpenROAD and KLayout, Verilator,
Yosys with sby, Z3 and Yices, Python 3 with NumPy and pytest, the ASAP7 platform under `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | The test command (run by `.ci/run`): model tests, the derived top's check and its bad input, then for both blocks side by side the sign-off of lock, design, bench, mutants and coverage, the function checks, synthesis, equivalence, placement, equivalence of the placed netlist, early sign-off and the floorplan targets with their bad-input test, and the ECO's patched copy with its stale-patch test, patched model tests and patched bench. A fresh clone of commit `c11673d` ran it in 18 minutes (1,106 s) with an empty HOME on an otherwise idle machine; one of `99d074a` took 33 minutes beside a sign-off run |
| `make BLOCK=sorrel_bpe_b4 ...` | Any target below for the derivative, in `build/sorrel_bpe_b4/`; without `BLOCK`, a target acts on `sorrel_bpe` in `build/`, except `ci`, `signoff` and `handoff`, which run both blocks |
| `make function-checks` | `proofs test-proofs` and `inject inject-verilator test-inject`: for `sorrel_bpe` the mask proof, the chain for mutant 98 and the structural check; for the derivative the mask proof at 4 beams and the proofs of its survivors 98, 104 and 110; each with a bad input that must fail; then the fault-injection run in the simulator and in Verilator, and its bad inputs |
| `make synth` | Netlist in `build/synth/` |
| `make layout` | Floorplan to GDS in `build/layout/`, one database per stage |
| `make eco` | One timing repair round on the routed database |
| `make eco-patch test-eco-patch eco-signoff` | The metal-only ECO stage on the patch that `PATCH` names (default the block's rehearsal patch), its bad patches, and the ECO sign-off run; `eco-check` validates a patch against the base alone, and `eco-rehearsal-patch` chooses the rehearsal net anew |
| `make signoff` | For each block, the whole sign-off of the base layout, then the block's own checks, the views, the hand-off checks' bad inputs, the function checks and the ECO rehearsal with its bad patches; then the BEAM_GROUP range ECO: its bad-patch test, model tests, reference netlist, ECO layout, whole sign-off under its ECO configuration, joined paths and every own check on the ECO layout. The base run takes `SIGNOFF_JOBS` cores (6). A clean clone of `4aeb83f` ran it for each block side by side in 2 h 41 min and 2 h 7 min |
| `make fix-source fix-synth fix-layout fix-bench fix-signoff` | The functional ECO `FIX` (default `beam_group_range`, [eco/README.rst](eco/README.rst) section 7): patched source copy, reference netlist, ECO layout, patched bench, whole sign-off; `test-fix-source` fails on a stale patch, `fix-paths` reads the joined paths, `fix-picture` draws the used spares |
| `make fix-checks fix-drc-seeds` | Every own check on the ECO layout with the patch-aware spare check and their bad inputs (`test-fix-spares`, `test-fix-four-state`), and the sign-off DRC on four further seeds |
| `make checks` | Clock tree with clock-pin slew and its bad-input tests, SLVT share, scan shift with the chain ends and its broken-chain tests (`test-scan`), four-state checks and their bad input, clock gate enables, SRAM input hold, power by class, the spare check (`check-spares`), and the bad-input tests of these and of `cell-classes` and `release-inputs` |
| `make views check-models check-pair` | LEF and Liberty views, model check, abutted pair |
| `make handoff` | For each block, from its ECO layout, GDS, LEF, netlist, SPEF, Liberty and stand-alone func and shift SDC at SS, TT and FF, the model, pair and SDC check reports and a MANIFEST naming the ECO, its spare patch, its base layout and every chain's length, in `build/handoff/` and `build/sorrel_bpe_b4/handoff/` |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.6 to 1.0, their content, figures and open items
- [eco/README.rst](eco/README.rst): metal-only ECO patches and their format
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
