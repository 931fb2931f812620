.. ============================================================================
.. cells_a2_slot_end.rst : attempt 2, one divider and one debias path
.. ============================================================================

==============================================
Attempt a2: Slot End with One Shared Divider
==============================================

1 Cause
=======

The slot end was the unit furthest above the plan, with 8,628 cells against
2,400 in run syn1. Each unit was synthesized alone, and then again with one
part removed, to find where its cells go. The table gives the result for the
three units that the pending row names. The parts overlap slightly, so the
figures are approximate.

============  ======  ======  ==================================================
Unit          Cells   Flops   Largest parts
============  ======  ======  ==================================================
Slot end      8,438   847     Eight narrowing paths (rounding add, shift,
                              saturation) about 2,420; the 8:1 beam read of
                              272 port-sum and 38 quotient bits about 2,000;
                              eight debias and clamp paths and control about
                              2,100; eight radix-4 dividers about 1,040 and
                              336 flops
Accumulator   8,814   2,534   8:1 read multiplexers 1,435; noise path (carry
                              save trees and a 37-bit adder) about 1,320 and
                              296 flops; eight 34-bit port adders about 1,170
Merge         4,856   1,732   West buffer of eight words, 992 flops; sixteen
                              comparators and the pick stage 991; two 124-bit
                              8:1 multiplexers about 960
============  ======  ======  ==================================================

The slot end did in parallel what the own list leaves time to do in series.
Its eight dividers and eight debias paths worked for about 30 of the 128
cycles that the own list may take.

2 Change
========

One divider now computes the means of the eight beams in turn, at five
quotient bits per cycle (eight cycles a beam), and works one beam ahead of a
single debias path. That path takes one beam and port per cycle in three
register stages: a 64:1 read of the port sums, the debias and clamp, and the
narrowing into a shift register that hands the ranker one beam of eight
ports, in beam order as before. The own list is now ready 95 cycles after
the last DMRS sample, against 50, the same in every slot and within the 128
allowed. The specification (Pipeline stages) and the integration notes
(Report timing) give the new schedule.

The accumulator and the merge were left as they were. The merge's
comparators serve all ports at once because a west word must leave within 6
cycles, and the west run already takes 6. A cheaper network would add a
stage. The accumulator's read multiplexers already serve one beam a cycle.
Moving its noise path into the slot end would need a second 64:1 read there,
for a gain estimated at about 400 cells, which was not tried.

3 Results
=========

The table gives the synthesized netlist and the routed layout a2, which was
built from it by the flow of release 1.0, against attempt a1.

===========================  ============  ============
Figure                       a1            a2
===========================  ============  ============
Synthesized cells            60,461        54,647
Slot end, logic (placed)     6,686         2,076
Flops and clock gates        14,306        13,860
Placed cells                 70,942        65,111
Repair buffers               6,517         6,249
Hold cells                   754           1,207
Cell area, placed (um2)      11,411.3      10,661.3
Utilization (flow)           56%           54%
Setup at SS, placement       +45.4 ps      +28.3 ps
Setup at SS, sign-off        +27.2 ps      +26.6 ps
Hold at FF, sign-off         +9.2 ps       +7.1 ps
Power at TT, workload        75.0 mW       75.2 mW
===========================  ============  ============

Synthesis estimated the clock as missed by 1 ps (0.1%), and the layout met it.
Equivalence of the netlist to the RTL passed, the bench passed with the own
list at 95 cycles, and the model tests passed. The mutant draw of the new RTL
is in ``runs/mutants_1_1.rst``.

Of a2's 1,207 hold cells, 477 lie on the stream inputs. The port registers'
clock branch arrived 10 ps before the latest branch, against 18 ps in r21, so
the delay cells at the inputs no longer covered the hold time alone.
