.. ============================================================================
.. power_p2_write_bus.rst : attempt p2, SRAM write bus held low between writes
.. ============================================================================

==========================================
Attempt p2: SRAM Write Bus
==========================================

1 Cause
=======

In the power table of layout b4, the logic whose nearest register is an SRAM
input took 0.722 mW in 426 cells, most of them the buffers of the 128-bit
write bus that runs past all nine SRAMs. The bus was the store's word
register, which loads on both symbols of a pair, because it also feeds the
power unit on second symbols. On a second symbol the SRAMs read, so the bus
toggled for nothing on half of its loads. This is one of the nets named under
the repair buffers (5.769 mW in b4), the second largest class after the flops
once the SRAM addition is set aside (section 3 of the record "Release 1.1
(r22) and Release 1.2").

2 Change
========

The SRAM write data is the word ANDed with the registered write enable, so
the bus is low outside writes and takes two transitions a PRB at most on a
read symbol. The word register and the power unit's second word are
unchanged. Bench, coverage and equivalence passed on the RTL of p2 and p3.

3 Result
========

Layout p2 was built by ``make layout`` in its own folder and signed off with
``--only slack,electrical,power`` and ``--only ir``. The logic behind the SRAM
inputs fell from 0.722 to 0.398 mW (397 cells). The table gives the power
check's figures in mW.

=============  ======  ======
Figure (mW)    b4      p2
=============  ======  ======
Internal       16.608  16.839
Switching      13.219  12.862
Leakage        1.263   1.250
Clock          4.445   4.727
Sequential     11.986  11.961
Combinational  12.046  11.649
Macro          20.614  20.613
Total          49.090  48.951
=============  ======  ======

The table gives the power of each class in mW. The repair buffers fell by
0.60 mW, and the store's logic, which now holds the AND gates, rose by 0.33
mW. The clock tree of the new placement took 0.28 mW more, which this change
does not touch.

=====================  ======  ======
Class                  b4      p2
=====================  ======  ======
Flops and clock gates  12.086  12.060
SRAM clock pins        1.335   1.335
SRAM other pins        0.119   0.118
SRAM leakage           1.160   1.160
SRAM addition          18.000  18.000
Register polarity      0.267   0.229
Logic, stream pipe     0.000   0.000
Logic, beam select     0.206   0.202
Logic, control         0.013   0.010
Logic, sequence        0.034   0.040
Logic, lanes           2.391   2.325
Logic, store           0.823   1.153
Logic, power unit      0.452   0.447
Logic, accumulator     0.363   0.379
Logic, slot end        0.005   0.005
Logic, ranker          0.009   0.006
Logic, merge           0.143   0.133
Logic, registers       0.007   0.004
Clock tree             4.345   4.629
Port buffers           1.487   1.486
Repair buffers         5.769   5.173
Hold cells             0.077   0.056
Tie cells              0.000   0.000
=====================  ======  ======

The table gives the power of each unit in mW.

==============  ======  ======
Unit            b4      p2
==============  ======  ======
Stream pipe     6.047   6.011
Beam select     0.632   0.629
Control         0.390   0.380
Sequence        0.209   0.218
Lanes           4.803   4.723
Store           22.085  22.385
Power unit      1.075   1.077
Accumulator     0.717   0.736
Slot end        0.030   0.030
Ranker          0.027   0.024
Merge           0.979   0.976
Registers       0.419   0.417
Clock tree      4.345   4.629
Port buffers    1.487   1.486
Repair buffers  5.769   5.173
Hold cells      0.077   0.056
Tie cells       0.000   0.000
==============  ======  ======

The table gives the cells of each class and the cell area.

=====================  ========  ========
Class                  b4        p2
=====================  ========  ========
Flops and clock gates  13,869    13,869
SRAMs                  9         9
Register polarity      4,405     4,395
Logic, stream pipe     1         1
Logic, beam select     522       524
Logic, control         350       355
Logic, sequence        2,899     2,902
Logic, lanes           4,834     4,759
Logic, store           8,217     8,530
Logic, power unit      8,372     8,589
Logic, accumulator     3,808     3,882
Logic, slot end        2,091     2,103
Logic, ranker          2,055     2,029
Logic, merge           2,686     2,761
Logic, registers       929       910
Clock tree             1,091     1,165
Port buffers           2,465     2,465
Repair buffers         4,252     3,931
Hold cells             471       473
Tie cells              46        46
Standard cells         63,363    63,689
Cell area (um2)        10607.88  10641.21
=====================  ========  ========

The table gives the timing, clock and IR figures.

===================================  ====================  ====================
Figure                               b4                    p2
===================================  ====================  ====================
Setup at SS after placement (flow)   +49.6 ps              +32.2 ps
Setup, func, SS / TT / FF            +35.7 / +188.0 /      +37.2 / +173.9 /
                                     +239.4 ps             +229.5 ps
Hold, func, SS / TT / FF             +25.5 / +17.1 /       +20.3 / +15.4 /
                                     +9.3 ps               +9.1 ps
Setup at SS / hold at FF, shift      +226.4 / +9.3 ps      +215.1 / +9.3 ps
Clock insertion, SS / TT / FF        316.4 / 233.8 /       325.6 / 242.4 /
                                     187.2 ps              194.5 ps
Clock skew, SS / TT / FF             48.3 / 35.1 /         57.5 / 41.1 /
                                     27.7 ps               31.3 ps
Clock-pin slew, SS / TT / FF         47.8 / 36.0 /         49.2 / 37.0 /
                                     31.9 ps               34.8 ps
Static IR drop, VDD / VSS            0.62% / 0.52%         0.66% / 0.57%
Cell area, utilization (flow)        23,335 um2, 54%       23,369 um2, 54%
SRAM input hold at FF                +10.56 ps (addr_in)   +16.23 ps (addr_in),
                                                           +19.89 ps (wd_in)
===================================  ====================  ====================

The change was kept. It gained 0.14 mW over the block, within the spread
that a new placement alone gives the clock tree, and 0.32 mW on the logic it
touches. The AND gates delay the write data, which raised the write-data hold
at FF from +11.6 to +19.9 ps.

4 Not Checked
=============

The bus toggles without cell delays in the activity, so its glitches are not
counted. p2 was not run through the whole sign-off.
