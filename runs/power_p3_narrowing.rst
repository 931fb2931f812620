.. ============================================================================
.. power_p3_narrowing.rst : attempt p3, lane sums narrowed behind the serializer
.. ============================================================================

==========================================
Attempt p3: Narrowing Behind the Store
==========================================

1 Cause
=======

Each of the eight lanes narrowed its eight 20-bit sums to 16 bits (round,
shift and saturate) on every update, although the store takes them only once
a PRB, into its holding registers. In layout p2 the logic in front of the
holding registers held 7,760 cells and took 0.648 mW, and the serializer
behind them 568 cells and 0.248 mW. The narrowing was the largest logic block
of the store (8,217 cells in b4) and toggled on every DMRS sample.

2 Change
========

The lanes hand their 20-bit sums to the store unchanged (160 bits a lane).
The holding registers keep them at full width, with the despreading shift
that applied when they were taken, and the serializer narrows the one lane
that it sends, so eight narrowing units serve all lanes in place of 64. The
holding registers grow by 256 bits and the shift by three. The narrowing
moves from cycle 4 to cycle 5 + l of the pipeline, within the same cycles,
so every cycle figure is unchanged (pass-through 2, symbol 3,276, own list
95, merge at most 6 in the bench). Bench, coverage and equivalence passed.

3 Result
========

Layout p3 was built by ``make layout`` and signed off with ``--only
slack,electrical,power`` and ``--only ir``. The logic in front of the holding
registers fell to 2,578 cells and 0.175 mW, and the serializer with its
narrowing took 1,664 cells and 0.417 mW, 0.30 mW less than before in all,
for 0.049 mW more in the wider holding registers. The table gives the power
check's figures in mW.

=============  ======  ======
Figure (mW)    p2      p3
=============  ======  ======
Internal       16.839  16.519
Switching      12.862  12.589
Leakage        1.250   1.264
Clock          4.727   4.537
Sequential     11.961  11.742
Combinational  11.649  11.496
Macro          20.613  20.598
Total          48.951  48.372
=============  ======  ======

The table gives the power of each class in mW.

=====================  ======  ======
Class                  p2      p3
=====================  ======  ======
Flops and clock gates  12.060  11.841
SRAM clock pins        1.335   1.335
SRAM other pins        0.118   0.102
SRAM leakage           1.160   1.160
SRAM addition          18.000  18.000
Register polarity      0.229   0.261
Logic, stream pipe     0.000   0.000
Logic, beam select     0.202   0.111
Logic, control         0.010   0.011
Logic, sequence        0.040   0.048
Logic, lanes           2.325   2.353
Logic, store           1.153   0.752
Logic, power unit      0.447   0.443
Logic, accumulator     0.379   0.406
Logic, slot end        0.005   0.005
Logic, ranker          0.006   0.008
Logic, merge           0.133   0.142
Logic, registers       0.004   0.004
Clock tree             4.629   4.437
Port buffers           1.486   1.490
Repair buffers         5.173   5.308
Hold cells             0.056   0.154
Tie cells              0.000   0.000
=====================  ======  ======

The table gives the power of each unit in mW.

==============  ======  ======
Unit            p2      p3
==============  ======  ======
Stream pipe     6.011   5.823
Beam select     0.629   0.542
Control         0.380   0.401
Sequence        0.218   0.225
Lanes           4.723   4.658
Store           22.385  22.022
Power unit      1.077   1.083
Accumulator     0.736   0.767
Slot end        0.030   0.030
Ranker          0.024   0.026
Merge           0.976   0.990
Registers       0.417   0.417
Clock tree      4.629   4.437
Port buffers    1.486   1.490
Repair buffers  5.173   5.308
Hold cells      0.056   0.154
Tie cells       0.000   0.000
==============  ======  ======

The table gives the cells of each class and the cell area. The store's logic
fell from 8,217 to 2,502 cells, and the block from 63,689 to 59,541 placed
cells.

=====================  ========  ========
Class                  p2        p3
=====================  ========  ========
Flops and clock gates  13,869    14,128
SRAMs                  9         9
Register polarity      4,395     4,937
Logic, stream pipe     1         0
Logic, beam select     524       529
Logic, control         355       337
Logic, sequence        2,902     2,870
Logic, lanes           4,759     4,539
Logic, store           8,530     2,502
Logic, power unit      8,589     8,310
Logic, accumulator     3,882     3,813
Logic, slot end        2,103     2,018
Logic, ranker          2,029     2,112
Logic, merge           2,761     2,689
Logic, registers       910       907
Clock tree             1,165     1,186
Port buffers           2,465     2,465
Repair buffers         3,931     4,374
Hold cells             473       1,779
Tie cells              46        46
Standard cells         63,689    59,541
Cell area (um2)        10641.21  10045.01
=====================  ========  ========

The lane sums now reach the holding registers with no logic between them, so
the layout added 1,246 hold cells there. The record of attempt p4 takes them
out again. The table gives the timing, clock and IR figures.

===================================  ====================  ====================
Figure                               p2                    p3
===================================  ====================  ====================
Setup at SS after placement (flow)   +32.2 ps              +29.4 ps
Setup, func, SS / TT / FF            +37.2 / +173.9 /      +48.0 / +166.9 /
                                     +229.5 ps             +224.5 ps
Hold, func, SS / TT / FF             +20.3 / +15.4 /       +21.7 / +16.4 /
                                     +9.1 ps               +8.5 ps
Setup at SS / hold at FF, shift      +215.1 / +9.3 ps      +208.5 / +8.5 ps
Clock insertion, SS / TT / FF        325.6 / 242.4 /       330.5 / 244.5 /
                                     194.5 ps              195.2 ps
Clock skew, SS / TT / FF             57.5 / 41.1 /         76.2 / 56.0 /
                                     31.3 ps               43.8 ps
Clock-pin slew, SS / TT / FF         49.2 / 37.0 /         49.4 / 39.2 /
                                     34.8 ps               35.1 ps
Static IR drop, VDD / VSS            0.66% / 0.57%         0.52% / 0.72%
Cell area, utilization (flow)        23,369 um2, 54%       22,773 um2, 53%
SRAM input hold at FF                +16.23 ps (addr_in)   +8.91 ps (addr_in)
===================================  ====================  ====================

The change was kept. The block fell from 48.951 to 48.372 mW and lost 4,148
placed cells. The skew at SS rose to 76.2 ps of its 80 ps limit, because the
port registers' branch came 67 ps ahead of the latest branch, which attempt
p4 also corrects.

4 Not Checked
=============

p3 was not run through the whole sign-off. The mutants of the changed store
and lanes were first drawn in the whole run of r23.
