.. ============================================================================
.. signoff_1_8.rst : layouts and sign-off of r26, b4_8 and g3
.. ============================================================================

============================================
Sign-off of Release 1.8: r26, b4_8 and g3
============================================

1 Layouts
=========

The RTL with the three fixes of ``runs/rtl_faults_1_8.rst`` was synthesized
and laid out again at every level with the flows of release 1.7 unchanged.
The speed grade's settings file changed only in its header comment. The
three layouts ran side by side from commit ``526e129`` with ``make layout``
for each level. The table gives the synthesized netlists as synthesis counts
them (SRAMs included) against those of release 1.7, and the flow's own
routed timing.

====================  ===================  ===================  ================  ================
Level, layout         Cells, release 1.7   Cells, now           Registers         Routed worst
                                                                                  setup / hold
====================  ===================  ===================  ================  ================
``sorrel_bpe``, r26   49,954 (syn7)        50,563 (syn8)        14,048 / 14,050   +37.1 / +10.1 ps
``sorrel_bpe_b4``,    41,318 (syn_b4_2)    41,374 (syn_b4_3)    11,104 / 11,106   +37.7 / +7.1 ps
b4_8
``sorrel_bpe_1g25``,  50,980 (syn_g2)      51,186 (syn_g3)      15,977 / 15,979   +16.3 / +10.0 ps
g3
====================  ===================  ===================  ================  ================

The fix adds two registers (``sym0_dmrs`` and ``sym_live``) and 22 cells of
control logic to ``sorrel_bpe``. The other 587 cells come from synthesis
taking another path through its timing repair. ``make cell-classes`` on both
netlists (syn7 rebuilt from commit ``c15ab26``, byte for byte the cell count
of release 1.7) spreads them over every unit, with the SLVT cells down from
4,236 to 2,790. The derivative grew by 56 cells and the speed grade by 206.

Every layout routed with no router violation. The global route reported
gcell edges over the adjusted capacity with free tracks on each (552 edges
in r26), as in release 1.7. The sign-off slack and electrical checks
(``signoff run ... --only slack,electrical``) passed on all three before the
whole runs, with the figures of section 2. ``make check-lef-dropin`` with
the floorplan DEFs that commit ``c15ab26`` builds as the references and the
final DEFs of r26 and b4_8 as the candidates passed: both keep the 2,486
pins with their shapes and the outlines of r25 and b4_7. The speed grade's
frozen check holds g3 to r26 in the same way.

2 Whole Runs
============

The whole sign-off command ran on each layout with ``--record``, the three
side by side from commit ``9fb70e6``. No input of the layouts or of the
sign-off runs changed up to commit ``16ec59b``.

.. code-block:: text

   signoff run signoff/sorrel_bpe.toml --record -j 5 --out build/signoff/full_r26
   signoff run signoff/sorrel_bpe_b4.toml --record -j 5 --out build/sorrel_bpe_b4/signoff/full_b4_8
   signoff run signoff/sorrel_bpe_1g25.toml --record -j 5 --out build/sorrel_bpe_1g25/signoff/full_g3

All three gave SIGNOFF PASS, 28 checks for each 1.125 GHz block and 29 for
the speed grade, whose frozen check held its pins, pin order, ports and
outline to r26. The runs took 57, 46 and 62 minutes. Record wrote 17
figures of each to ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3352 s
   PASS  mutants      2 of 2 items passed, 3426 s
   SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  rtl          7 of 7 items passed, 1144 s
           note: not a full proof: 1 of 35228 compare points rest on 20000 random cycles (u_core.u_gold.row_sum[13])
   PASS  mutants      2 of 2 items passed, 2743 s
   SIGNOFF PASS sorrel_bpe_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 3691 s
   SIGNOFF PASS sorrel_bpe_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives the figures of the three runs (``report.json``), slack in
ps, with those of release 1.7 in parentheses. Port skew is the largest
distance of a ``clk`` port register's clock from their mean, against 5% of
the period.

=====================================  ======================  ======================  ======================
Figure                                 r26 (r25)               b4_8 (b4_7)             g3 (g2)
=====================================  ======================  ======================  ======================
``clk``                                888.8 ps                888.8 ps                800 ps
Setup, func, SS / TT / FF              +46.4 / +187.3 /        +47.9 / +197.2 /        +21.9 / +146.8 /
                                       +236.0 (+27.3 at SS)    +244.8 (+37.9)          +197.3 (+24.3)
Hold, func, SS / TT / FF               +22.2 / +17.0 / +9.0    +25.9 / +16.8 / +5.7    +22.5 / +15.2 / +9.3
                                       (+9.0 at FF)            (+8.3)                  (+8.5)
Setup in shift at SS / hold at FF      +175.9 / +9.0           +193.0 / +5.7           +108.2 / +9.3
Port skew, SS / TT / FF                34.9 / 25.5 / 19.4      20.4 / 12.4 / 11.2      35.2 / 27.2 / 22.2
                                       (15.0 at SS)            (29.6)                  (14.9)
Port skew limit                        44.4 ps                 44.4 ps                 40 ps
Power, workload at TT                  47.91 mW (47.83)        34.34 mW (34.43)        54.88 mW (54.51)
Static IR drop, VDD / VSS              0.54% / 0.59%           0.75% / 1.27%           0.71% / 0.59%
Cells, synthesized / placed            50,554 / 60,056         41,369 / 50,101         51,177 / 61,902
                                       (49,945 / 60,005)       (41,313 / 50,437)       (50,971 / 61,682)
Registers                              14,050                  11,106                  15,979
Cell area                              10,245 um\ :sup:`2`     8,396 um\ :sup:`2`      10,978 um\ :sup:`2`
Wire length                            721,921 um              611,531 um              751,680 um
Coverage, lines / branches             100% / 100%             100% / 100%             100% / 100%
Mutants, all / control                 100% / 95%              100% / 90%              100% / 95%
Survivors                              99                      98, 106                 101
Own list ready / merge at worst        95 / 6 cycles           59 / 6 cycles           97 / 6 cycles
Router DRC, kit DRC                    0, 0 (92 of 456         0, 0 (57 of 285         0, 0 (92 of 456
                                       windows)                windows)                windows)
=====================================  ======================  ======================  ======================

The port skew of r26 and g3 grew from about 15 ps to 35 ps at SS, within
the limits. In both, a group of west registers on one leaf of the port
registers' tree arrives about 35 ps before the mean (in r26
``u_stream_pipe.west_side[0]`` on ``clknet_leaf_1_clk_ports`` at 242.6 ps
against a mean of 277.5 ps). The port registers of ``sorrel_bpe`` form one
clock region over the whole west edge. The derivative has split its region
into two segments since release 1.5, and its skew fell. The split was not
tried on ``sorrel_bpe``, because the flows stay as they are in this release.

3 Mutants
=========

The draw follows the RTL's text, so it changed with the fix. The mutants in
the new control logic that it drew were caught, among them 105, which
inverts ``void_before`` in ``cur_live`` (bench run ``head``). The table gives
each survivor and its answer.

===========  =============================================  ==================================================
Survivor     Change                                         Answer
===========  =============================================  ==================================================
99 (r26),    ``rtl/bpe_lane.sv:172``, lane 1's comb 1       Mutant 98 of releases 1.3 to 1.7, proved to change
98 (b4_8)    load without ``rst``                           no output (``runs/mutants_1_3.rst``,
                                                            ``runs/proofs_1_4.rst``)
106 (b4_8)   ``rtl/bpe_rank.sv:56``, ``candidate_first``    A real fault: port 7's list stays in arrival order.
             stuck at 1 in port 7's ``occupied``            The locked testbench does not catch it. The own
                                                            test ``port_seven_order`` does at every level
101 (g3)     ``rtl/bpe_lane.sv:187``, lane 2's comb 1       Survivor 100 of release 1.7, caught by the proof
             write stuck at 1                               ``lane_pipeline`` of ``make BLOCK=sorrel_bpe_1g25
                                                            proofs``
===========  =============================================  ==================================================

The own test ``port_seven_order`` of ``tests/faults/faults_tb.sv`` lists
port 7 (PORT_MASK 0x8F) over two slots with known levels on each beam and
checks that every listed port's word is ranked strongest first with the
expected beams. ``make test-faults`` applies the mutant to a copy of the RTL
(``tests/cases/rank_port7_mutant.patch``) and requires the test to fail in
both slots:

.. code-block:: text

   FAIL port_seven_order: slot 5 port 7 list [3:2148 2:18237 1:581 0:5786], expected beams 2 0 3 1 with power

The sign-off command runs the locked testbench alone, so it still counts 106
as a survivor.

4 Own Checks
============

Every own check ran on the three layouts with the files of commit
``8af6ed9`` or earlier commits whose inputs of these checks are the same
(``make checks views check-models check-pair test-check-handoff-sdc
test-check-pair-edges function-checks eco-patch test-eco-patch`` for each
level), and passed. The table gives their figures.

=====================================  ======================  ======================  ======================
Check                                  r26                     b4_8                    g3
=====================================  ======================  ======================  ======================
Clock tree, ``clk``, SS: insertion     324.8 / 62.6 / 48.4 ps  303.8 / 57.7 / 47.1 ps  328.3 / 62.9 / 52.6 ps
max / skew / pin slew
Clock tree, TT / FF: insertion max,    240.4, 45.4 /           225.1, 43.5 /           242.9, 47.3 /
skew                                   192.3, 34.7             181.4, 36.2             197.2, 40.7
Clock gate enables, setup at SS /      81 gates, +169.7 /      53 gates, +145.7 /      90 gates, +122.9 /
hold at FF, worst of all gates         +61.8                   +90.1                   +67.7
SRAM input hold at FF                  +8.8 ps                 +12.1 ps                +11.5 ps
Scan shift through every chain         pass, 14,040 flops      pass, 11,096 flops      pass, 15,969 flops
Four-state, RTL and netlist            pass                    pass                    pass
SLVT share                             6.7%                    8.4%                    6.9%
Spare check: islands, worst distance   75, 15.7 um             59, 15.5 um             75, 15.5 um
Models less block, SS / TT / FF        0.55 / 0.46 / 0.32 ps   -0.54 / -0.50 / -0.40    0.49 / 0.33 / 0.31 ps
Abutted pair, setup SS / hold FF,      +430.8 / +67.7 ps       +410.0 / +57.0 ps       +346.5 / +63.8 ps
models (flat)                          (+431.1 / +67.6)        (+410.8 / +57.0)        (+347.1 / +63.8)
Proofs, injection run, reset phase     pass, each bad input    pass, each bad input    pass, each bad input
sweep, own fault tests                 fails                   fails                   fails
ECO stage rehearsal and bad patches    pass                    pass                    pass
=====================================  ======================  ======================  ======================

``make handoff`` then wrote the three hand-offs. The hand-off SDC check
found 0.000 ps between the stand-alone constraints and ``constraints/`` at
every port in func and shift at SS, TT and FF for each level, and the speed
grade's LEF equals that of r26 (its drop-in report, 2,486 pins).

The clock-pin slew of r26 at SS is 48.4 ps, below the aim of 50 ps, where
r25 had 59.9 ps. g3 has 52.6 ps, above the aim and within the limit of 60
ps, at the same SRAM gate branch as g2 (53.0 ps).

The first run of ``make function-checks`` failed on the proof ``lane_ctrl``
at every level: its induction lemmas tied the samples in the lanes to a
taken symbol, and a taken second symbol of a void slot now sends none. The
lemmas of ``lane_ctrl`` and ``lane_pipeline`` were changed to follow
``sym_live`` (commit ``fca3302``), and both prove again at every level.

5 Not Run
=========

The DRC of the sign-off command samples a fifth of the windows in each run.
``make drc-seeds`` ran it with seeds 19 to 22 on each of the three layouts
after the whole runs, twelve runs side by side at 2 cores each, and all
passed (92 of 456 windows each for r26 and g3, 57 of 285 for b4_8, 32 to 50
minutes a run). Which windows the draws share is not in the command's
output. The equivalence of the
derivative's RTL and netlist rests one of 35,228 compare points
(``u_core.u_gold.row_sum[13]``, a register of the c_init product whose load
enable is the new ``s0_load``) on 20,000 random cycles, as the note above
says. The sign-off command was not run with the own fault tests as an extra
bench, so its mutant figures count the locked testbench alone.
