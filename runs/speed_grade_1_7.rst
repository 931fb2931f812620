.. ============================================================================
.. speed_grade_1_7.rst : trials and layout of the speed grade
.. ============================================================================

============================================
Speed Grade ``sorrel_bpe_1g25``, Release 1.7
============================================

1 Setting
=========

The speed grade is ``sorrel_bpe`` at 800 ps, built as the level
``sorrel_bpe_1g25`` (``design_1g25.json``, ``flow/sorrel_bpe_1g25.tcl``,
``signoff/sorrel_bpe_1g25.toml``). Its constraints take the period from the
design description, so the stream and report budgets are 400 ps, the scan
and ``rst_n`` budgets 400 ps and the crossing and ``rst_n`` bounds 800 ps.
Every trial ran the flow of ``sorrel_bpe`` unchanged, at four threads, with
the scan flops, clock gates, 5% derates and 27 ps of setup uncertainty in
place. Placed paths come from ``flow/placed_paths.tcl`` at SS on the
placement's wire estimate with ideal clocks, routed paths from
``scripts/worst_paths.py`` on the extracted layout. Slack is in ps.

2 Trials
========

Trial t1 placed the 1.125 GHz pipeline at 800 ps. Its worst paths were the
two that the records of r23 and r24 expected: a lane's comb sum, started by
the sequence phase register ``u_ctrl.lane_kprime`` through an XOR that
drives 14 loads and a ripple carry of 17 majority cells (21 stages), and the
power unit's squarer rows into the row sum. The crossings group, with
``rst_n`` at its 400 ps budget, kept +143.8 ps.

Trial t2 placed the RTL with the speed grade's define (specification,
section 16.3). The lanes start their adders from registers and the power
unit squares in two trees, 1,929 flops more. The worst path moved to the
merge (``u_merge.job_valid`` into ``order_keep``), which already takes its
6 cycles and can only be restructured. The power unit rose to +88.1 ps, and
the worst placed slack reached 44.4 ps, above 5% of the period (40 ps).

The table gives the worst setup path of each group after placement, at SS,
for r25 (``sorrel_bpe`` at 888.8 ps, for comparison) and both trials.

=================================  ========  ========  ========
Group                              r25       t1        t2
=================================  ========  ========  ========
Stream input to west register      +323.2    +273.1    +275.4
East register to output            +200.2    +179.6    +176.2
West to east register              +352.8    +271.4    +183.4
Core register to register          +31.3     +35.9     +44.4
SRAM read                          +372.2    +280.0    +268.8
Power unit and accumulator         +34.1     +38.0     +88.1
AHB-Lite                           +476.9    +583.2    +531.5
Crossings                          +185.0    +143.8    +145.2
Scan links                         +111.6    +133.1    +93.8
=================================  ========  ========  ========

The placement's repair meets every group at both periods, because it sizes
and swaps threshold voltages until the margin is reached. The table gives
what that cost after placement.

=================================  ========  ========  ========
Figure after placement             r25       t1        t2
=================================  ========  ========  ========
Cells, spares included             57,930    57,565    59,290
SLVT share                         5.5%      9.6%      12.1%
Threshold voltage swaps            34,264    44,788    49,743
Design area, um\ :sup:`2`          22,604    22,619    23,326
=================================  ========  ========  ========

3 Routed layouts
================

Both trials ran on to GDS with the flow unchanged. The routed layout of t1
is g1, that of t2 is g2. Detailed routing ended with no violation in both.

=================================  ==============  ==============
Routed figure                      g1 (t1)         g2 (t2)
=================================  ==============  ==============
Setup, flow, SS                    +19.9           +19.1
Hold, flow, FF                     +8.0            +9.8
Worst core path                    lane adder,     lane comb sum,
                                   16 stages       21 stages
Worst power unit path              cover,          cover,
                                   16 stages       20 stages
Cells, 1,200 spares included       59,681          61,682
SLVT share                         7.6%            5.9%
Sign-off slack (setup SS / hold    +24.0 / +7.5,   +24.3 / +8.5,
FF)                                slack and       whole run
                                   electrical      SIGNOFF PASS
=================================  ==============  ==============

On the routed layouts the repair again brought both pipelines to about
+20 ps, so the added stages did not raise the worst slack. They took the
threshold voltage swaps down by about a quarter at the end (SLVT 5.9%
against 7.6%), at the cost of 2,000 cells. g2 is the layout of the speed
grade, because its pipeline is the one that met 5% of the period after
placement and leaves the lane and power unit with margin that the repair
need not buy with SLVT cells. g1 and its sign-off run of slack and
electrical (``--only slack,electrical``) stay in this record only.

The placement and the routed layout of g2 are drawn in
``doc/images/placement_1g25.png`` (units coloured) and
``doc/images/layout_1g25.png``, from ``make BLOCK=sorrel_bpe_1g25 pictures``.
The SRAM row, the register columns and the pins stand as in r25
(``doc/images/placement.png``, ``doc/images/layout.png``).

4 Partial run of g1
===================

A whole sign-off run of g1 with ``--record`` was started and stopped when
g2 was chosen, after 20 checks had passed and before gatesim, mutants,
power, IR, routing, DRC, clocks and the goals. The record kept no figure of
it (``runs/signoff.csv`` holds g2's). The checks that it passed are lock,
design, bench and coverage at 800 ps on the 1.125 GHz pipeline, size,
placement, structure, grid, equiv, rtl, frozen against r25, macros, LVS,
crossings, parasitics, electrical, slack and corners. Its log lines:

::

    PASS  frozen       4 of 4 items passed, 277 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  bench        13 of 13 items passed, 808 s
    PASS  coverage     3 of 3 items passed, 858 s
