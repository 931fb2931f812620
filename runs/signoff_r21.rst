.. ============================================================================
.. signoff_r21.rst : whole sign-off run on layout r21
.. ============================================================================

=================================
Sign-off Run on Layout r21
=================================

1 Result
========

Layout r21 was built by ``make layout`` from commit ``14c1f0d`` (flow as of
``5d9e6b4``), in the frozen outline, and it is byte for byte the layout of the
separate run folder in which r21 was first built. The whole sign-off command
ran on it with ``--record`` from the same commit. The verdict was SIGNOFF
PASS: 28 checks passed, the goal ``die_area_um2`` among them, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Record wrote
the run's figures to ``runs/signoff.csv``. The run took 45 minutes at six
cores, beside two DRC runs of other seeds.

The table compares the main figures with the run on r8.

================================ ==================== ====================
Figure                           r8                   r21
================================ ==================== ====================
Setup slack, func, SS (ps)       +38.5                +26.2
Hold slack, func, FF (ps)        +10.5                +6.3
Setup slack, shift, SS (ps)      +197.3               +201.7
Clock latency, clk, SS (ps)      278.7                275.6
Port register skew, clk, SS (ps) 31.0                 20.6
Clock-pin slew, TT (ps)          27.8                 32.3
Power, workload at TT (mW)       76.0                 75.2
IR drop, VSS                     0.65%                0.65%
Mutants, all / control           96.7% / 100%         100% / 100%
Placed cells                     79,454               75,584
Die area (um2)                   44,345               44,345
Verdict                          SIGNOFF PASS         SIGNOFF PASS
================================ ==================== ====================

The worst hold path at FF is an SRAM write-data pin
(``u_core.u_store.word[45]`` to ``wd_in[45]``), whose hold time comes from the
typical-only SRAM view. The worst setup path at SS is in the power unit.

The block's own checks on r21 passed: the floorplan targets, the clock tree
with the slew at every clock pin (worst 54.7 ps at SS, 42.7 ps at TT, 42.3 ps
at FF, in func and shift), its bad-input test, the SLVT share (3.6%), the scan
shift through all 16 chains (14,224 flops), the four-state runs on the RTL and
the netlist, the model check (0.51 ps at worst) and the abutted pair (+456.3 ps
setup at SS, +76.5 ps hold at FF). The scan shift first stopped on an ICGx2,
which the tree now uses and which had no simulation model, and passed once the
bench had models for every gate size (commit ``9063dc8``). The worst path of
each path group of r21 is in ``worst_paths_r21.rst``.

2 Report lines
==============

The lines below are the command's summary, notes cut at 150 characters::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    7 of 7 items passed, 67 s
          note: unread inputs that are listed: 16
  PASS  grid         7 of 7 items passed, 72 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  lvs          7 of 7 items passed, 256 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  parasitics   3 of 3 items passed, 534 s
  PASS  electrical   13 of 13 items passed, 535 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 538 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 538 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  macros       7 of 7 items passed, 558 s
  PASS  crossings    7 of 7 items passed, 598 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 806 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  routing      6 of 6 items passed, 951 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  rtl          6 of 6 items passed, 1099 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  bench        12 of 12 items passed, 1099 s
  PASS  power        4 of 4 items passed, 1296 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  coverage     3 of 3 items passed, 1834 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  ir           2 of 2 items passed, 2130 s
          note: static, with ideal supplies: VDD over its 54 pin shapes on M9; VSS over its 57 pin shapes on M9
  PASS  exceptions   3 of 3 items passed, 2223 s
  PASS  constrained  19 of 19 items passed, 2224 s
  PASS  clocks       16 of 16 items passed, 2224 s
  PASS  sdc          21 of 21 items passed, 2226 s
  PASS  gatesim      16 of 16 items passed, 2330 s
  PASS  drc          3 of 3 items passed, 2536 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 456 windows; --seed draws others
          note: 67256 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2666 s
          note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
          note: the design's goal.claimed (50000) is not judged; this run gives 75584
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Clean Clone of Release 1.0
============================

Release 1.0 is commit ``8d35492``. In a clean clone of it,
``make signoff`` followed by ``make handoff`` ran in 44 minutes. Synthesis and
layout gave the netlist, DEF, GDS and SPEF of r21 byte for byte, and the whole
sign-off gave SIGNOFF PASS with 29 checks passing, record among them, since
the run's figures equal those of ``runs/signoff.csv``. The block's own checks
then passed: the clock tree with the clock-pin slew and its bad-input test,
the SLVT share, the scan shift, the four-state runs, the model check and the
abutted pair. ``make handoff`` wrote its 17 files and the MANIFEST, whose
checksums equal those of the working build's hand-off. These are the verdict
lines of that run::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 40 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  design       14 of 14 items passed, 62 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  macros       7 of 7 items passed, 94 s
  PASS  bench        12 of 12 items passed, 133 s
  PASS  equiv        6 of 6 items passed, 157 s
  PASS  crossings    7 of 7 items passed, 172 s
  PASS  coverage     3 of 3 items passed, 178 s
  PASS  rtl          6 of 6 items passed, 259 s
  PASS  parasitics   3 of 3 items passed, 269 s
  PASS  electrical   13 of 13 items passed, 270 s
  PASS  slack        36 of 36 items passed, 277 s
  PASS  corners      11 of 11 items passed, 278 s
  PASS  lvs          7 of 7 items passed, 349 s
  PASS  routing      6 of 6 items passed, 810 s
  PASS  drc          3 of 3 items passed, 993 s
  PASS  power        4 of 4 items passed, 993 s
  PASS  mutants      2 of 2 items passed, 1079 s
  PASS  gatesim      16 of 16 items passed, 1098 s
  PASS  ir           2 of 2 items passed, 1122 s
  PASS  exceptions   3 of 3 items passed, 1874 s
  PASS  clocks       16 of 16 items passed, 1874 s
  PASS  constrained  19 of 19 items passed, 1874 s
  PASS  sdc          21 of 21 items passed, 1876 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sorrel_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
