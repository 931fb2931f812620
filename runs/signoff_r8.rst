.. ============================================================================
.. signoff_r8.rst : whole sign-off run on layout r8
.. ============================================================================

=================================
Sign-off Run on Layout r8
=================================

1 Result
========

Layout r8 was rebuilt by ``make layout`` from commit ``4568bf0``, which differs
from r7 only in the scan order, and the whole sign-off command ran on it with
``--record``. The verdict was SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record wrote
the first row of ``runs/signoff.csv``). The run took 51 minutes at six cores.
A clean checkout of the same commit gave the same netlist, DEF, GDS and SPEF
byte for byte. In a clean clone of commit ``a944687``, which adds this run's
``runs/signoff.csv``, the same command then gave SIGNOFF PASS with record
passing too (29 checks passed), and the block's own checks and views passed
there as well.

The table compares the main figures with the run on r7.

================================ ==================== ====================
Figure                           r7                   r8
================================ ==================== ====================
Setup slack, func, SS (ps)       +23.3                +38.5
Hold slack, func, FF (ps)        +9.3                 +10.5
Setup slack, shift, SS (ps)      +190.7               +197.3
Clock latency, clk, SS (ps)      285.7                278.7
Clock skew (ps)                  30.6                 31.0
Power, workload at TT (mW)       76.0                 76.0
IR drop                          0.61%                0.65%
Placed cells                     87,249               79,454
Record                           no row (FAIL)        written
Verdict                          SIGNOFF FAIL         SIGNOFF PASS
================================ ==================== ====================

The project's own checks on r8 all passed: the floorplan targets, the clock
tree (319.6 ps insertion and 33.5 ps skew at SS), the SLVT share (5.5%), the
scan shift through all 16 chains (14,224 flops), the four-state runs on the RTL
and the netlist, the Liberty model check (0.51 ps at worst) and the abutted
pair (+369.5 ps setup at SS, +75.5 ps hold at FF).

2 Report lines
==============

The lines below are taken from the command's summary (notes shortened)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 40 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 57 s
          note: unread inputs that are listed: 16
  PASS  design       14 of 14 items passed, 64 s
  PASS  grid         7 of 7 items passed, 72 s
  PASS  lvs          7 of 7 items passed, 275 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  macros       7 of 7 items passed, 472 s
  PASS  equiv        6 of 6 items passed, 513 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  crossings    7 of 7 items passed, 561 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  coverage     3 of 3 items passed, 790 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  rtl          6 of 6 items passed, 838 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  bench        12 of 12 items passed, 858 s
  PASS  parasitics   3 of 3 items passed, 1028 s
  PASS  electrical   13 of 13 items passed, 1028 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 1030 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1030 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 1156 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 1473 s
          note: static, with ideal supplies: VDD over its 54 pin shapes on M9; VSS over its 57 pin shapes on M9
  PASS  routing      6 of 6 items passed, 2297 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  gatesim      16 of 16 items passed, 2577 s
  PASS  drc          3 of 3 items passed, 2680 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 456 windows; --seed draws others
          note: 67533 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2835 s
          note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan m
          note: survivor 5 (all): rtl/bpe_ahb.sv:128: u_ahb.cfg[22] inverted in 'cfg_next.dmrs_last = ahb_wdata[3:0];', in the logic of u_ahb.cfg_next
  PASS  exceptions   3 of 3 items passed, 3040 s
  PASS  clocks       16 of 16 items passed, 3040 s
  PASS  constrained  19 of 19 items passed, 3040 s
  PASS  sdc          21 of 21 items passed, 3042 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
          note: the design's goal.claimed (50000) is not judged; this run gives 79454
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
