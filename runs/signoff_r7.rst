.. ============================================================================
.. signoff_r7.rst : whole sign-off run on layout r7
.. ============================================================================

=================================
Sign-off Run on Layout r7
=================================

1 Result
========

The whole sign-off command ran on layout r7, built from commit ``b5390df``
with the shift constraints of commit ``58b5c89``. Every check passed or had
nothing to judge, except ``record``, which failed because ``runs/signoff.csv``
held no row yet. The verdict was therefore SIGNOFF FAIL. The run took 45
minutes at six cores.

The main figures of the run are given below.

================================ ==================== ==================
Figure                           Value                Limit
================================ ==================== ==================
Setup slack, func, SS / TT / FF  +23.3 / +177 / +231  >= 0 ps
                                 ps
Hold slack, func, SS / TT / FF   +31.7 / +17.9 / +9.3 >= 0 ps
                                 ps
Setup slack, shift, SS           +190.7 ps            >= 0 ps
Clock latency, clk, SS           285.7 ps (mean)      n/a
Clock skew                       30.6 ps              n/a
Clock slew                       27.5 ps              <= 60 ps
Power, workload at TT            76.0 mW              n/a
IR drop                          0.61% (4.28 mV)      <= 3%
Placed cells                     87,249               n/a
Synthesized cells                65,842               <= 150,000
Router violations, DRC           0, 0                 0
Lines, branches covered          100%, 100%           >= 90%
Mutants caught, all / control    96.7% / 100%         >= 85% / 70%
================================ ==================== ==================

The power and IR figures rest on the SRAMs' typical-only Liberty and the 2 mW
per SRAM of the limits, so they are estimates.

2 Report lines
==============

The lines below are taken from the command's summary (notes shortened)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 64 s
          note: unread inputs that are listed: 16
  PASS  design       14 of 14 items passed, 69 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  crossings    7 of 7 items passed, 214 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  lvs          7 of 7 items passed, 327 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        6 of 6 items passed, 383 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  rtl          6 of 6 items passed, 384 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  bench        12 of 12 items passed, 437 s
  PASS  coverage     3 of 3 items passed, 498 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  macros       7 of 7 items passed, 584 s
  PASS  parasitics   3 of 3 items passed, 703 s
  PASS  electrical   13 of 13 items passed, 703 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 708 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 708 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 1458 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  routing      6 of 6 items passed, 1553 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 2150 s
          note: static, with ideal supplies: VDD over its 54 pin shapes on M9; VSS over its 57 pin shapes on M9
  PASS  gatesim      16 of 16 items passed, 2233 s
  PASS  exceptions   3 of 3 items passed, 2448 s
  PASS  clocks       16 of 16 items passed, 2448 s
  PASS  constrained  19 of 19 items passed, 2449 s
  PASS  sdc          21 of 21 items passed, 2451 s
  PASS  drc          3 of 3 items passed, 2572 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 456 windows; --seed draws others
          note: 68187 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2708 s
          note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan m
          note: survivor 5 (all): rtl/bpe_ahb.sv:128: u_ahb.cfg[22] inverted in 'cfg_next.dmrs_last = ahb_wdata[3:0];', in the logic of u_ahb.cfg_next
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
          note: the design's goal.claimed (50000) is not judged; this run gives 87249
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sorrel_bpe: run once with --record, and commit it
  SIGNOFF FAIL sorrel_bpe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
