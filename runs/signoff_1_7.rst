.. ============================================================================
.. signoff_1_7.rst : sign-off and own checks of r25, b4_7 and g2
.. ============================================================================

==========================================
Sign-off of Release 1.7: r25, b4_7 and g2
==========================================

1 Whole Runs
============

The three layouts of release 1.7 come from the RTL with the BEAM_GROUP fix
(``runs/rtl_fold_1_7.rst``): r25 of ``sorrel_bpe`` and b4_7 of
``sorrel_bpe_b4`` with their flows unchanged, and g2 of the speed grade
``sorrel_bpe_1g25`` with its pipeline (``runs/speed_grade_1_7.rst``). The
whole sign-off command ran on each with ``--record``, in clones of the
project with the locked files beside them:

.. code-block:: text

   signoff run signoff/sorrel_bpe.toml --record -j 6 --out build/signoff/full
   signoff run signoff/sorrel_bpe_b4.toml --record -j 6 --out build/sorrel_bpe_b4/signoff/full
   signoff run signoff/sorrel_bpe_1g25.toml --record -j 6 --out build/sorrel_bpe_1g25/signoff/full

r25 and b4_7 ran side by side on the files of commit ``4513d43``, g2 alone
on those of ``e630dee``, which adds the speed grade's pipeline behind its
define and changes neither 1.125 GHz netlist. All three gave SIGNOFF PASS:
28 checks for each 1.125 GHz block and 29 for the speed grade, whose frozen
check held its pins, pin order, ports and outline to r25 with 0 changes.
Record wrote 17 figures of each to ``runs/signoff.csv``. The first run of
b4_7 failed every layout check at once, because its layout was copied into
the clone before the finishing stage had written it. It ran again on the
finished files.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 730 s
   PASS  bench        13 of 13 items passed, 868 s
   PASS  drc          3 of 3 items passed, 3090 s
   PASS  mutants      2 of 2 items passed, 3228 s
   SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 541 s
   PASS  bench        14 of 14 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 2490 s
   SIGNOFF PASS sorrel_bpe_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  bench        13 of 13 items passed, 822 s
   PASS  mutants      2 of 2 items passed, 3088 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sorrel_bpe_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2 Figures
=========

The table gives the figures of the three runs (``report.json``), slack in
ps. Port skew is the largest distance of a ``clk`` port register's clock
from their mean, against 5% of the period.

=====================================  ======================  ======================  ======================
Figure                                 r25                     b4_7                    g2
=====================================  ======================  ======================  ======================
``clk``                                888.8 ps                888.8 ps                800 ps
Setup, func, SS / TT / FF              +27.3 / +192.2 /        +37.9 / +168.4 /        +24.3 / +148.8 /
                                       +240.0                  +223.6                  +198.9
Hold, func, SS / TT / FF               +29.1 / +17.1 / +9.0    +25.3 / +16.4 / +8.3    +25.3 / +14.6 / +8.5
Setup in shift at SS / hold at FF      +177.2 / +9.0           +212.8 / +8.3           +129.7 / +8.5
Port skew, SS / TT / FF                15.0 / 12.3 / 13.4      29.6 / 20.8 / 15.4      14.9 / 11.0 / 9.2
Clock pin slew, worst                  32.0 ps                 29.9 ps                 28.0 ps
Power, workload at TT                  47.83 mW                34.43 mW                54.51 mW
Static IR drop, VDD / VSS              0.54% / 0.70%           0.70% / 1.26%           0.74% / 0.72%
Cells, synthesized / placed            49,945 / 60,005         41,313 / 50,437         50,971 / 61,682
Registers                              14,048                  11,104                  15,977
Cell area                              10,190 um\ :sup:`2`     8,427 um\ :sup:`2`      10,956 um\ :sup:`2`
Wire length                            720,844 um              629,809 um              738,575 um
Coverage, lines / branches             100% / 100%             100% / 100%             100% / 100%
Mutants, all / control                 100% / 95%              96.7% / 85%             100% / 95%
Survivors                              98                      32, 98, 104, 110        100
Own list ready / merge at worst        95 / 6 cycles           59 / 6 cycles           97 / 6 cycles
Router DRC, kit DRC                    0, 0                    0, 0                    0, 0
=====================================  ======================  ======================  ======================

Survivors 32, 98, 104 and 110 are those of releases 1.4 to 1.6, with their
proofs and the injection run (``runs/proofs_1_4.rst``,
``runs/mutants_1_3.rst``). Survivor 100 of the speed grade holds comb 1's
write of a lane open in every cycle. It is a real fault, which the locked
testbench does not expose, and the proof ``lane_pipeline`` of ``make
BLOCK=sorrel_bpe_1g25 proofs`` catches it: the copy with the mutant fails at
step 21 on a stream with one empty cycle between a comb-0 and a comb-1
sample, while the RTL passes by k-induction.

3 Own Checks of r25 and b4_7
============================

Every own check ran on r25 and b4_7 with the files of commit ``54dad8f``
(``make checks views check-models check-pair test-check-handoff-sdc
test-check-pair-edges function-checks eco-patch test-eco-patch`` for each
block), in the clone that holds the signed-off layouts, and passed. Make
laid both layouts out again on the way, because the stage stamps now count
the period, and both final DEFs came out byte for byte equal to the signed
ones (``b0c5538e...`` and ``a05b6f86...``). The table gives their figures.

=====================================  ===========================  ===========================
Check                                  r25                          b4_7
=====================================  ===========================  ===========================
Clock tree, ``clk``, SS: insertion     313.3 / 40.7 / 59.9 ps       336.4 / 71.6 / 46.0 ps
max / skew / pin slew
Clock tree, TT / FF: insertion max,    233.7, 31.1 / 189.6, 26.5    248.8, 53.2 / 198.5, 42.7
skew
Clock gate enables, setup at SS /      81 gates, +165.0 / +97.8     53 gates, +178.9 / +93.7
hold at FF
SRAM input hold at FF                  +12.4 ps                     +8.2 ps
Scan shift through every chain         pass, 14,038 flops           pass, 11,094 flops
Four-state, RTL and netlist            pass                         pass
SLVT share                             5.0%                         6.1%
Spare check, worst distance            15.5 um                      15.4 um
Models less block, SS / TT / FF        0.51 / 0.33 / 0.31 ps        1.14 / 0.91 / 0.83 ps
Abutted pair, setup SS / hold FF,      +414.2 / +65.6 ps            +378.7 / +60.9 ps
models
Proofs, injection run, reset phase     pass, each bad input fails   pass, each bad input fails
sweep
ECO stage rehearsal and bad patches    pass                         pass
=====================================  ===========================  ===========================

The pin slew of r25 at SS reached 59.9 ps, within the limit of 60 ps but
above the aim of 50 ps, at the clock pin of SRAM 8's gate, the farthest
along the row. r24 had 44.9 ps, with the same flow. It passes, with little
room.
