.. ============================================================================
.. power_p4_clock_tree.rst : attempt p4, balance delay buffers behind the gates
.. ============================================================================

==========================================
Attempt p4: Clock Tree Delay Buffers
==========================================

1 Cause
=======

The clock tree is the third largest class of layout b4 (4.345 mW), after the
flops and the repair buffers. The branch balance pads every early branch with
BUFx4 delay buffers, and it put them in front of each clock gate, where they
toggle on every cycle whatever the gate does. In layout p3 the 184 delay
buffers took 0.567 mW, most of them in front of gates that are open on a
third of the cycles or less.

2 Change
========

The balance puts the delay buffers of a gated branch behind its gate, between
the gate's output and the tree below it, so that they toggle only while the
gate is open. Region branches keep theirs in front of the region buffer
(layout p4). Two corrections followed from p3 and p4 and went into layout p5:

- The store's holding gate is balanced 50 ps ahead of the latest branch, as
  the port registers are, and it moves up the trunk as soon as it is later
  than the median less that advance. The lane sums reach the holding
  registers with no logic between, and p3 had put 1,246 hold cells there.
- An advanced branch rounds its delay buffers to the nearest step, not down,
  since its target lies below the latest branch. Rounded down, the port
  registers of p3 came 67 ps ahead and set the skew at 76.2 ps.

3 Result
========

Layouts p4 and p5 were built by ``make layout`` from the netlist of p3 and
signed off with ``--only slack,electrical,power,ir``. The delay buffers fell
from 184 and 0.567 mW (p3) to 207 and 0.223 mW (p4) and 200 and 0.219 mW
(p5). The table gives the power check's figures in mW.

=============  ======  ======  ======
Figure (mW)    p3      p4      p5
=============  ======  ======  ======
Internal       16.519  16.213  16.189
Switching      12.589  12.542  12.467
Leakage        1.264   1.258   1.260
Clock          4.537   4.244   4.222
Sequential     11.742  11.720  11.741
Combinational  11.496  11.453  11.355
Macro          20.598  20.598  20.597
Total          48.372  48.014  47.916
=============  ======  ======  ======

The table gives the power of each class in mW.

=====================  ======  ======  ======
Class                  p3      p4      p5
=====================  ======  ======  ======
Flops and clock gates  11.841  11.796  11.819
SRAM clock pins        1.335   1.335   1.335
SRAM other pins        0.102   0.102   0.102
SRAM leakage           1.160   1.160   1.160
SRAM addition          18.000  18.000  18.000
Register polarity      0.261   0.272   0.269
Logic, stream pipe     0.000   0.000   0.000
Logic, beam select     0.111   0.111   0.111
Logic, control         0.011   0.011   0.011
Logic, sequence        0.048   0.048   0.047
Logic, lanes           2.353   2.353   2.363
Logic, store           0.752   0.753   0.751
Logic, power unit      0.443   0.440   0.444
Logic, accumulator     0.406   0.398   0.403
Logic, slot end        0.005   0.005   0.005
Logic, ranker          0.008   0.008   0.008
Logic, merge           0.142   0.142   0.143
Logic, registers       0.004   0.004   0.004
Clock tree             4.437   4.167   4.144
Port buffers           1.490   1.483   1.481
Repair buffers         5.308   5.324   5.239
Hold cells             0.154   0.100   0.077
Tie cells              0.000   0.000   0.000
=====================  ======  ======  ======

The table gives the power of each unit in mW.

==============  ======  ======  ======
Unit            p3      p4      p5
==============  ======  ======  ======
Stream pipe     5.823   5.801   5.824
Beam select     0.542   0.540   0.540
Control         0.401   0.408   0.393
Sequence        0.225   0.222   0.223
Lanes           4.658   4.647   4.662
Store           22.022  22.023  22.023
Power unit      1.083   1.078   1.079
Accumulator     0.767   0.758   0.764
Slot end        0.030   0.030   0.030
Ranker          0.026   0.026   0.025
Merge           0.990   0.991   0.994
Registers       0.417   0.417   0.417
Clock tree      4.437   4.167   4.144
Port buffers    1.490   1.483   1.481
Repair buffers  5.308   5.324   5.239
Hold cells      0.154   0.100   0.077
Tie cells       0.000   0.000   0.000
==============  ======  ======  ======

The table gives the cells of each class and the cell area. The hold cells
fell from 1,779 (p3) to 914 (p4) and 514 (p5).

=====================  ========  ========  =======
Class                  p3        p4        p5
=====================  ========  ========  =======
Flops and clock gates  14,128    14,128    14,128
SRAMs                  9         9         9
Register polarity      4,937     4,941     4,942
Logic, stream pipe     0         0         0
Logic, beam select     529       528       526
Logic, control         337       337       335
Logic, sequence        2,870     2,868     2,868
Logic, lanes           4,539     4,549     4,541
Logic, store           2,502     2,504     2,500
Logic, power unit      8,310     8,304     8,286
Logic, accumulator     3,813     3,808     3,793
Logic, slot end        2,018     2,020     2,014
Logic, ranker          2,112     2,122     2,094
Logic, merge           2,689     2,692     2,689
Logic, registers       907       907       908
Clock tree             1,186     1,209     1,199
Port buffers           2,465     2,465     2,465
Repair buffers         4,374     4,386     4,346
Hold cells             1,779     914       514
Tie cells              46        46        46
Standard cells         59,541    58,728    58,194
Cell area (um2)        10045.01  10002.24  9955.30
=====================  ========  ========  =======

The table gives the timing, clock and IR figures.

===================================  ====================  ====================  ====================
Figure                               p3                    p4                    p5
===================================  ====================  ====================  ====================
Setup at SS after placement (flow)   +29.4 ps              +29.4 ps              +29.4 ps
Setup, func, SS / TT / FF            +48.0 / +166.9 /      +36.0 / +173.7 /      +29.4 / +172.4 /
                                     +224.5 ps             +227.6 ps             +226.6 ps
Hold, func, SS / TT / FF             +21.7 / +16.4 /       +25.4 / +16.6 /       +25.3 / +15.9 /
                                     +8.5 ps               +8.6 ps               +8.6 ps
Setup at SS / hold at FF, shift      +208.5 / +8.5 ps      +208.6 / +8.6 ps      +211.1 / +8.6 ps
Clock insertion, SS / TT / FF        330.5 / 244.5 /       333.4 / 247.0 /       330.1 / 245.1 /
                                     195.2 ps              197.5 ps              200.0 ps
Clock skew, SS / TT / FF             76.2 / 56.0 /         70.7 / 52.9 /         68.6 / 52.2 /
                                     43.8 ps               41.6 ps               45.4 ps
Clock-pin slew, SS / TT / FF         49.4 / 39.2 /         51.8 / 41.9 /         51.2 / 47.5 /
                                     35.1 ps               41.1 ps               47.2 ps
Static IR drop, VDD / VSS            0.52% / 0.72%         0.53% / 0.72%         0.60% / 0.72%
Cell area, utilization (flow)        22,773 um2, 53%       22,730 um2, 53%       22,683 um2, 53%
SRAM input hold at FF                +8.91 ps (addr_in)    +9.70 ps (addr_in)    +10.48 ps (addr_in)
===================================  ====================  ====================  ====================

Both were kept, and p5 became layout r23 of release 1.2, which ``make
layout`` rebuilt byte for byte from the release's commits. The gates now
receive their clock earlier than their registers by the delay behind them,
which costs the enables setup slack. ``make gate-enables`` on p5 gives a
worst enable setup of +202.5 ps in func (the store's read gate) and a worst
enable hold of +83.0 ps (an SRAM gate), and the worst setup path of the block
fell from +48.0 to +29.4 ps at SS, still above r22's +26.3 ps. The clock-pin
slew at SS rose to 51.2 ps at an SRAM gate's clock input, within the 60 ps
limit.

4 Not Checked
=============

p4 was not run through the whole sign-off. Neither layout moved the delay
buffers of the region branches, which always toggle, and no other delay cell
than BUFx4 was tried.
