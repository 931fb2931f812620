.. ============================================================================
.. signoff_r22.rst : whole sign-off run on layout r22
.. ============================================================================

=================================
Sign-off Run on Layout r22
=================================

1 Result
========

Layout r22 is the layout of release 1.1. It was built by ``make layout`` from
commit ``3475cd6`` in the frozen outline, and it is byte for byte layout a4 of
the attempt records. The whole sign-off command ran on it with ``--record``
from commit ``825984a``, which adds only records and documents. The verdict was SIGNOFF PASS: 28 checks passed, the
lock and the goal ``die_area_um2`` among them, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. Record wrote the run's
figures to ``runs/signoff.csv``. The run took 58 minutes at six cores.

The table compares the main figures with the run on r21.

================================ ==================== ====================
Figure                           r21                  r22
================================ ==================== ====================
Setup slack, func, SS (ps)       +26.2                +26.3
Hold slack, func, FF (ps)        +6.3                 +7.3
Setup slack, shift, SS (ps)      +201.7               +204.9
Clock latency, clk, SS (ps)      275.6                251.6
Port register skew, clk, SS (ps) 20.6                 11.1
Clock-pin slew, TT (ps)          32.3                 30.6
Power, workload at TT (mW)       75.2                 74.9
IR drop, VDD / VSS               0.52% / 0.65%        0.55% / 0.66%
Mutants, all / control           100% / 100%          96.7% / 95%
Synthesized cells                65,842               54,647
Placed cells                     75,584               64,107
Cell area (um2)                  11,663.7             10,628.1
Wire length (um)                 809,550              767,013
Die area (um2)                   44,345               44,345
Verdict                          SIGNOFF PASS         SIGNOFF PASS
================================ ==================== ====================

The worst hold path at FF is again an SRAM write-data pin, on the
typical-only SRAM view, and the worst setup path at SS is in the power unit.
The two mutant survivors lie in modules that release 1.1 did not change, and
``mutants_1_1.rst`` gives their causes.

The block's own checks passed on r22: the clock tree with the slew at every
clock pin (worst 49.2 ps at SS, 40.8 ps at TT, 39.0 ps at FF, in func and
shift) and its bad-input test, the SLVT share (6.7%), the scan shift through
all 16 chains (13,778 flops), the four-state runs on the RTL and the netlist,
the model check (0.49 ps at worst), the abutted pair (+446.7 ps setup at SS,
+65.2 ps hold at FF, with the models) and the hand-off constraints (0.000 ps
at every port). ``make handoff`` wrote its 17 files and the MANIFEST.

2 Report lines
==============

The lines below are the command's summary, notes cut at 150 characters::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 50 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  structure    7 of 7 items passed, 74 s
          note: unread inputs that are listed: 16
  PASS  grid         7 of 7 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 321 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        6 of 6 items passed, 404 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  crossings    7 of 7 items passed, 475 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  macros       7 of 7 items passed, 495 s
  PASS  bench        12 of 12 items passed, 886 s
  PASS  rtl          6 of 6 items passed, 996 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  parasitics   3 of 3 items passed, 1090 s
  PASS  electrical   13 of 13 items passed, 1090 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 1093 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1093 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 1410 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  coverage     3 of 3 items passed, 1486 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  routing      6 of 6 items passed, 1607 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 2017 s
          note: static, with ideal supplies: VDD over its 54 pin shapes on M9; VSS over its 57 pin shapes on M9
  PASS  gatesim      16 of 16 items passed, 3182 s
  PASS  drc          3 of 3 items passed, 3308 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 456 windows; --seed draws others
          note: 71155 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  exceptions   3 of 3 items passed, 3342 s
  PASS  clocks       16 of 16 items passed, 3343 s
  PASS  constrained  19 of 19 items passed, 3343 s
  PASS  sdc          21 of 21 items passed, 3346 s
  PASS  mutants      2 of 2 items passed, 3431 s
          note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
          note: survivor 31 (all): rtl/bpe_ahb.sv:270: the case match for 'read_value[15:0] = status_counters[47:32];' stuck at 0, in the logic of u_ahb
          note: survivor 98 (control): rtl/bpe_lane.sv:113: u_core.lane[0].u_lane.rst stuck at 0 in '(valid & (comb == 1'(d))) | rst', in the logic of u
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
          note: the design's goal.claimed (50000) is not judged; this run gives 64107
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Clean Clone of Release 1.1
============================

Release 1.1 is commit ``839b13b``. In a clean clone of it, with the locked
files beside it, ``make signoff`` followed by ``make handoff`` ran in 49
minutes, beside a CI run. Synthesis and layout gave the netlist, DEF, GDS and
SPEF of r22 byte for byte, and the whole sign-off gave SIGNOFF PASS with 29
checks passing, the lock and record among them, since the run's figures equal
those of ``runs/signoff.csv``. The block's own checks then passed: the clock
tree with the clock-pin slew and its bad-input test, the SLVT share, the scan
shift, the four-state runs, the model check and the abutted pair. ``make
handoff`` wrote its 17 files and the MANIFEST, whose checksums equal those of
the working build's hand-off. Only the MANIFEST's line that names the source
revision differs, since the working build was made before the release commit.
These are the verdict lines of that run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 46 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  grid         7 of 7 items passed, 90 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  macros       7 of 7 items passed, 170 s
  PASS  equiv        6 of 6 items passed, 240 s
  PASS  bench        12 of 12 items passed, 241 s
  PASS  crossings    7 of 7 items passed, 244 s
  PASS  coverage     3 of 3 items passed, 253 s
  PASS  parasitics   3 of 3 items passed, 344 s
  PASS  electrical   13 of 13 items passed, 347 s
  PASS  slack        36 of 36 items passed, 362 s
  PASS  corners      11 of 11 items passed, 363 s
  PASS  lvs          7 of 7 items passed, 438 s
  PASS  rtl          6 of 6 items passed, 521 s
  PASS  routing      6 of 6 items passed, 774 s
  PASS  power        4 of 4 items passed, 963 s
  PASS  drc          3 of 3 items passed, 1231 s
  PASS  ir           2 of 2 items passed, 1235 s
  PASS  gatesim      16 of 16 items passed, 1285 s
  PASS  mutants      2 of 2 items passed, 1314 s
  PASS  exceptions   3 of 3 items passed, 2066 s
  PASS  constrained  19 of 19 items passed, 2067 s
  PASS  clocks       16 of 16 items passed, 2067 s
  PASS  sdc          21 of 21 items passed, 2070 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sorrel_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
