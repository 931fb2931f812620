.. ============================================================================
.. signoff_r23.rst : whole sign-off run on layout r23
.. ============================================================================

=================================
Sign-off Run on Layout r23
=================================

1 Result
========

Layout r23 is the layout of release 1.2. It was built by ``make layout`` from
commit ``c3a6bff`` in the frozen outline, and it is byte for byte layout p5 of
the attempt records. The whole sign-off command ran on it with ``--record``
from commit ``81fc897``, which adds only a check script. The verdict was
SIGNOFF PASS: 28 checks passed, the lock and the goal ``die_area_um2`` among
them, and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. Record wrote the run's figures to ``runs/signoff.csv``. The run took
32 minutes at eight cores.

The table compares the main figures with the run on r22.

================================ ==================== ====================
Figure                           r22                  r23
================================ ==================== ====================
Setup slack, func, SS (ps)       +26.3                +29.4
Hold slack, func, FF (ps)        +7.3                 +8.6
Setup slack, shift, SS (ps)      +204.9               +211.1
Clock latency, clk, SS (ps)      251.6                283.8
Port register skew, clk, SS (ps) 11.1                 40.9
Clock-pin slew, TT (ps)          30.6                 30.9
Power, workload at TT (mW)       74.9                 47.9
IR drop, VDD / VSS               0.55% / 0.66%        0.60% / 0.72%
Mutants, all / control           96.7% / 95%          96.7% / 95%
Synthesized cells                54,647               49,552
Placed cells                     64,107               58,194
Cell area (um2)                  10,628.1             9,955.3
Utilization (sign-off)           85.9%                83.4%
Wire length (um)                 767,013              724,013
Die area (um2)                   44,345               44,345
Verdict                          SIGNOFF PASS         SIGNOFF PASS
================================ ==================== ====================

The worst setup path at SS is again in the power unit, and the worst hold
path at FF is a scan link into the store's holding registers. The SRAM
inputs have at least +10.5 ps of hold at FF (``make sram-hold``), against
+7.4 ps on r22. The port registers' clock is 40.9 ps ahead of the mean
arrival at SS, within the 44.4 ps limit of the port budgets but with far
less margin than on r22, because the port branch is balanced 50 ps ahead of
a latest branch that came later on this placement. The two mutant survivors
are those of release 1.1, in ``bpe_ahb`` and ``bpe_lane``. The lane's line
moved by one, since release 1.2 changed that file, but the surviving term is
the same (record "Mutant Check on the Release 1.1 RTL").

The block's own checks passed on r23: the clock tree with the slew at every
clock pin (worst 51.2 ps at SS, 47.5 ps at TT, 47.2 ps at FF, in func and
shift) and its bad-input test, the SLVT share (7.4%), the scan shift through
all 16 chains (14,037 flops) and its broken-chain test, the four-state runs
on the RTL and the netlist, the enables of all 81 clock gates in func and
shift, the model check (0.53 ps at worst) and the abutted pair (+390.8 ps
setup at SS, +80.2 ps hold at FF, with the models).

2 Report lines
==============

The lines below are the command's summary, notes cut at 150 characters::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 38 s
  PASS  size         2 of 2 items passed, 44 s
          note: the design has 49445 of the 100000 cells planned
  PASS  structure    7 of 7 items passed, 52 s
          note: unread inputs that are listed: 16
  PASS  design       14 of 14 items passed, 63 s
  PASS  grid         7 of 7 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 144 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  crossings    7 of 7 items passed, 204 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  parasitics   3 of 3 items passed, 228 s
  PASS  electrical   13 of 13 items passed, 230 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 237 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 242 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  lvs          7 of 7 items passed, 272 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  macros       7 of 7 items passed, 308 s
  PASS  rtl          6 of 6 items passed, 494 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  bench        12 of 12 items passed, 745 s
  PASS  routing      6 of 6 items passed, 1031 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  power        4 of 4 items passed, 1164 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  coverage     3 of 3 items passed, 1391 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  ir           2 of 2 items passed, 1572 s
          note: static, with ideal supplies: VDD over its 54 pin shapes on M9; VSS over its 57 pin shapes on M9
  PASS  gatesim      16 of 16 items passed, 1721 s
  PASS  drc          3 of 3 items passed, 1808 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 92 of the die's 456 windows; --seed draws others
          note: 71409 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  exceptions   3 of 3 items passed, 1817 s
  PASS  clocks       16 of 16 items passed, 1818 s
  PASS  constrained  19 of 19 items passed, 1818 s
  PASS  sdc          21 of 21 items passed, 1821 s
  PASS  mutants      2 of 2 items passed, 1902 s
          note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
          note: survivor 31 (all): rtl/bpe_ahb.sv:270: the case match for 'read_value[15:0] = status_counters[47:32];' stuck at 0, in the logic of u_ahb
          note: survivor 98 (control): rtl/bpe_lane.sv:112: u_core.lane[0].u_lane.rst stuck at 0 in '(valid & (comb == 1'(d))) | rst', in the logic of u
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
          note: the design's goal.claimed (50000) is not judged; this run gives 58194
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Clean Clone of Release 1.2
============================

Release 1.2 is commit ``18bdf0e``. In a clean clone of it, with the locked
files beside it, ``make signoff`` followed by ``make handoff`` ran in 51
minutes, beside a CI run and two DRC seeds. Synthesis and layout gave the
netlist, DEF, GDS and SPEF of r23 byte for byte, and the whole sign-off gave
SIGNOFF PASS with 29 checks passing, the lock and record among them, since
the run's figures equal those of ``runs/signoff.csv``. The block's own checks
then passed: the clock tree with the clock-pin slew and its bad-input test,
the SLVT share, the scan shift and its broken-chain test, the four-state
runs, the enables of all 81 clock gates and their bad-input test, the SRAM
input hold and its bad-input test, the power by class (47.916 of 47.916 mW)
and its bad-input test, the cell classes' and release inputs' bad-input
tests, the model check and the abutted pair. ``make handoff`` wrote its 17
files and the MANIFEST, whose checksums equal those of the working build's
hand-off. Only the MANIFEST's line that names the source revision differs,
since the working build was made before the release commit.

The release commit differs from the layout's commit ``c3a6bff`` in two files
that ``make release-inputs`` counts as sign-off inputs: the ``placed_cells``
row of ``signoff/pending``, whose text now gives r23's cells, and the new
test case of ``make sram-hold``. The whole run of section 1 read the older
files, and this run read the release's own. These are the verdict lines of
that run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 39 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  grid         7 of 7 items passed, 87 s
  PASS  design       14 of 14 items passed, 102 s
  PASS  macros       7 of 7 items passed, 135 s
  PASS  bench        12 of 12 items passed, 157 s
  PASS  coverage     3 of 3 items passed, 199 s
  PASS  equiv        6 of 6 items passed, 212 s
  PASS  crossings    7 of 7 items passed, 213 s
  PASS  parasitics   3 of 3 items passed, 320 s
  PASS  electrical   13 of 13 items passed, 322 s
  PASS  rtl          6 of 6 items passed, 329 s
  PASS  corners      11 of 11 items passed, 331 s
  PASS  slack        36 of 36 items passed, 332 s
  PASS  lvs          7 of 7 items passed, 404 s
  PASS  power        4 of 4 items passed, 1107 s
  PASS  routing      6 of 6 items passed, 1252 s
  PASS  ir           2 of 2 items passed, 1401 s
  PASS  drc          3 of 3 items passed, 1419 s
  PASS  mutants      2 of 2 items passed, 1498 s
  PASS  gatesim      16 of 16 items passed, 1644 s
  PASS  exceptions   3 of 3 items passed, 2309 s
  PASS  clocks       16 of 16 items passed, 2309 s
  PASS  constrained  19 of 19 items passed, 2309 s
  PASS  sdc          21 of 21 items passed, 2312 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sorrel_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
