.. ============================================================================
.. signoff_b4.rst : whole sign-off run on the derivative's layout b4_5
.. ============================================================================

==========================================
Sign-off Run on the Derivative Layout b4_5
==========================================

1 Result
========

Layout b4_5 is the first layout of ``sorrel_bpe_b4`` (``runs/layout_b4.rst``).
It was built by ``make BLOCK=sorrel_bpe_b4 layout`` in the derivative's frozen
outline, and the whole sign-off command ran on it with ``--record`` from
commit ``99cd5e4``::

  signoff run signoff/sorrel_bpe_b4.toml --record -j 8 --out build/sorrel_bpe_b4/signoff/full_b4_5

The verdict was SIGNOFF PASS: 28 checks passed, the lock among them, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
Record wrote the run's figures to ``runs/signoff.csv`` under
``sorrel_bpe_b4``. The run took 36 minutes at eight threads, beside other
jobs on the machine. The derivative's limits hold no outline goal yet, so the
frozen die is guarded by the floorplan check alone (``make
BLOCK=sorrel_bpe_b4 check_floorplan``).

The table compares the main figures with those of ``sorrel_bpe`` on r23.

================================ ==================== ====================
Figure                           r23 (``sorrel_bpe``) b4_5 (derivative)
================================ ==================== ====================
Setup slack, func, SS / TT / FF  +29.4 / +172.4 /     +26.7 / +184.2 /
(ps)                             +226.6               +234.3
Hold slack, func, SS / TT / FF   +25.3 / +15.9 /      +26.6 / +16.2 /
(ps)                             +8.6                 +9.6
Setup slack, shift, SS (ps)      +211.1               +207.4
Clock latency, clk, SS (ps)      283.8                281.5
Port register skew, clk, SS (ps) 40.9                 41.6
Clock-pin slew, TT (ps)          30.9                 32.1
Power, workload at TT (mW)       47.9                 34.3
IR drop, VDD / VSS               0.60% / 0.72%        0.76% / 1.22%
Mutants, all / control           96.7% / 95%          96.7% / 85%
Coverage, lines / branches       100% / 100%          100% / 100%
Synthesized cells                49,552               41,546
Placed cells                     58,194               49,858
Cell area (um2)                  9,955.3              8,278.7
Wire length (um)                 724,013              618,548
Die area (um2)                   44,345               27,335
Own list ready (cycles)          95                   59
Verdict                          SIGNOFF PASS         SIGNOFF PASS
================================ ==================== ====================

The port registers' clock is 41.6 ps ahead of the mean
arrival at SS, at ``u_core.u_store.holding[136]``, the first flop of scan
chain 2, whose gate is balanced 50 ps ahead of the latest branch. It is within
the 44.4 ps limit by 2.8 ps, as r23 is by 3.5 ps. The IR drop on VSS is
higher than on r23, because the narrower die has 45 VSS pin shapes on M9
against 57. The placed count is 8% above the planned 46,000, and the
synthesized count 5% above the planned 39,700.

The mutant check drew 30 mutants over all modules and 20 in control logic.
One survivor of the first draw (31, the ERRORS1 read of MASK_REJECT) and
three of the second (98, the lane's comb-sum reset term, as in
``sorrel_bpe``; 104 and 110, entry 3 of a port list in the ranker) are
counted by the command. 31 is caught by the injection run at 4 beams, and
the other three are proved to change no port or no output of the ranker
(``runs/proofs_1_4.rst``, section 6). The gate simulation passed all ten
bench runs on the synthesized and the routed netlist from every start.

2 Report Lines
==============

The lines below are the command's summary, notes cut at 150 characters::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 39 s
  PASS  size         2 of 2 items passed, 52 s
          note: the design has 41397 of the 92000 cells planned
  PASS  structure    7 of 7 items passed, 68 s
          note: unread inputs that are listed: 16
  PASS  design       14 of 14 items passed, 70 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  lvs          7 of 7 items passed, 228 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  equiv        6 of 6 items passed, 246 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  parasitics   3 of 3 items passed, 288 s
  PASS  electrical   13 of 13 items passed, 288 s
          note: neither Liberty nor the SDC limits fanout
  PASS  corners      11 of 11 items passed, 291 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  slack        36 of 36 items passed, 292 s
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  macros       7 of 7 items passed, 292 s
  PASS  crossings    7 of 7 items passed, 332 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  rtl          6 of 6 items passed, 649 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  bench        14 of 14 items passed, 929 s
  PASS  coverage     3 of 3 items passed, 1080 s
          note: 5 points in constant functions, or in code that constants switch off, are not counted
  PASS  routing      6 of 6 items passed, 1180 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  power        4 of 4 items passed, 1366 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  ir           2 of 2 items passed, 1546 s
          note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 45 pin shapes on M9
  PASS  drc          3 of 3 items passed, 1864 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
          note: the deck ran on 57 of the die's 285 windows; --seed draws others
          note: 40074 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  gatesim      20 of 20 items passed, 1906 s
  PASS  exceptions   3 of 3 items passed, 1936 s
  PASS  clocks       16 of 16 items passed, 1937 s
  PASS  constrained  19 of 19 items passed, 1937 s
  PASS  sdc          21 of 21 items passed, 1940 s
  PASS  mutants      2 of 2 items passed, 2052 s
          note: all: set aside by rule, without proof, and redrawn: 13, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan
          note: survivor 31 (all): rtl/bpe_ahb.sv:270: the case match for 'read_value[15:0] = status_counters[47:32];' stuck at 0, in the logic of u_ahb
          note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or sca
          note: survivor 98 (control): rtl/bpe_lane.sv:112: u_core.lane[0].u_lane.rst stuck at 0 in '(valid & (comb == 1'(d))) | rst', in the logic of u
          note: survivor 104 (control): rtl/bpe_rank.sv:56: u_core.u_slot_end.candidate_first stuck at 1 in '~candidate_first', in the logic of u_core.u
          note: survivor 110 (control): rtl/bpe_rank.sv:57: '~occupied[i]' stuck at 1 in '~occupied[i] | (candidate_power[q] > power[i])', in the logic 
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
          note: the design's goal.claimed (46000) is not judged; this run gives 49858
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sorrel_bpe_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
