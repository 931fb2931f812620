.. ============================================================================
.. power_p1_sram_clocks.rst : attempt p1, a clock gate for each SRAM
.. ============================================================================

==========================================
Attempt p1: SRAM Clock Gates
==========================================

1 Cause
=======

The power table of r22 (record "Run r22: Power by Class, Unit and Gate")
gives the nine SRAM clock pins 27.263 of the block's 74.874 mW. The SRAM view
charges 1.345 pJ on every clock transition whatever the chip enable does, and
every bank was clocked on every cycle. The schedule accesses one bank at a
time, on at most eight cycles of twelve and only in DMRS symbols, so a bank
is accessed on about 5% of the workload's cycles.

2 Change
========

``bpe_sram`` clocks its SRAM through a ``bpe_clock_gate`` of its own. The
enable is the bank's registered chip enable, which is asserted exactly in the
cycle before the SRAM samples its access, and the test enable is
``scan_en``, as at every other gate. The chip enable at the SRAM is still
forced low in ``scan_mode``, so shift never writes an SRAM. Bench, coverage
and equivalence passed on the new RTL (``signoff run --only
lock,design,bench,coverage``, ``make equivalence``).

The layout needed four tries, because an SRAM clock pin loads 25 fF and the
gate adds a stage. The table gives each, with the clock tree check's figures
at SS on the routed layout where it was run.

========  ============================================  ==========================================
Layout    SRAM clock                                    Result
========  ============================================  ==========================================
b1        ICGx5 on the net that feeds the nearest       Fail: SRAM clock insertion 366.3 ps
          register leaf buffer, driving the SRAM pin    (limit 350), skew 80.4 ps (80), gate
                                                        output slew 71.8 ps (60)
b2        ICGx2 and a BUFx12f, one level above that     Dropped after the tree: the level above
          leaf buffer                                   was the root of the SRAM band's tree for
                                                        all nine, and a clock pin stayed at
                                                        121.9 ps of slew on placement estimates
b3        ICGx2 at the SRAM pin with a BUFx12f, on the  Dropped after the tree: the trunk grew
          main trunk like the other gates               and every branch came about 40 ps later,
                                                        the latest at 371.6 ps
b4        ICGx2 at the SRAM pin with a BUFx12f, on a    Pass: insertion 316.4 ps, skew 48.3 ps,
          trunk buffer and tree of their own, padded    clock-pin slew 47.8 ps
          by the branch balance like the other gates
========  ============================================  ==========================================

Layout b4 left two tree buffers of the SRAM gates' tree without a load, after
the branch balance had moved their gates one level up. The flow now removes
such buffers (layouts p5 and r23).

3 Result
========

The sign-off runs were ``signoff run --only slack,electrical,power`` on b1 and
b4 and ``--only ir`` on b4, each with ``-D layout=build/LAYOUT``, split by
``make power-classes``. The table gives the power check's figures in mW.

=============  ======  ======  ======
Figure (mW)    r22     b1      b4
=============  ======  ======  ======
Internal       42.312  16.523  16.608
Switching      13.303  13.182  13.219
Leakage        1.259   1.257   1.263
Clock          4.072   4.272   4.445
Sequential     12.004  12.005  11.986
Combinational  12.240  12.070  12.046
Macro          46.557  20.616  20.614
Total          74.874  48.963  49.090
=============  ======  ======  ======

The table gives the power of each class in mW.

=====================  ======  ======  ======
Class                  r22     b1      b4
=====================  ======  ======  ======
Flops and clock gates  12.102  12.114  12.086
SRAM clock pins        27.263  1.335   1.335
SRAM other pins        0.134   0.121   0.119
SRAM leakage           1.160   1.160   1.160
SRAM addition          18.000  18.000  18.000
Register polarity      0.257   0.266   0.267
Logic, stream pipe     0.000   0.000   0.000
Logic, beam select     0.206   0.207   0.206
Logic, control         0.009   0.013   0.013
Logic, sequence        0.040   0.034   0.034
Logic, lanes           2.407   2.378   2.391
Logic, store           0.800   0.815   0.823
Logic, power unit      0.445   0.448   0.452
Logic, accumulator     0.394   0.358   0.363
Logic, slot end        0.005   0.005   0.005
Logic, ranker          0.008   0.008   0.009
Logic, merge           0.139   0.145   0.143
Logic, registers       0.004   0.005   0.007
Clock tree             3.974   4.163   4.345
Port buffers           1.423   1.480   1.487
Repair buffers         5.783   5.647   5.769
Hold cells             0.321   0.260   0.077
Tie cells              0.000   0.000   0.000
=====================  ======  ======  ======

The SRAM clock pins fell from 27.263 to 1.335 mW. Each gate is open on 4,096
of the workload's 79,282 cycles (0.0517), bank 8 on 2,176, which are the
34,944 accesses of the 16 DMRS symbols. The block fell from 74.874 to 49.090
mW. The clock tree rose by 0.371 mW. It now holds the SRAM gates' branch,
their buffers and their delay buffers, on a new placement. The hold cells
fell from 1,557 to 471 with that placement.
The table gives the power of each unit in mW.

==============  ======  ======
Unit            r22     b4
==============  ======  ======
Stream pipe     6.055   6.047
Beam select     0.631   0.632
Control         0.382   0.390
Sequence        0.215   0.209
Lanes           4.810   4.803
Store           47.991  22.085
Power unit      1.076   1.075
Accumulator     0.754   0.717
Slot end        0.030   0.030
Ranker          0.026   0.027
Merge           0.984   0.979
Registers       0.419   0.419
Clock tree      3.974   4.345
Port buffers    1.423   1.487
Repair buffers  5.783   5.769
Hold cells      0.321   0.077
Tie cells       0.000   0.000
==============  ======  ======

The table gives the cells of each class and the cell area.

=====================  ========  ========  ========
Class                  r22       b1        b4
=====================  ========  ========  ========
Flops and clock gates  13,860    13,869    13,869
SRAMs                  9         9         9
Register polarity      4,432     4,408     4,405
Logic, stream pipe     1         1         1
Logic, beam select     523       522       522
Logic, control         350       346       350
Logic, sequence        2,907     2,904     2,899
Logic, lanes           4,793     4,838     4,834
Logic, store           8,118     8,212     8,217
Logic, power unit      8,291     8,375     8,372
Logic, accumulator     3,869     3,806     3,808
Logic, slot end        2,081     2,090     2,091
Logic, ranker          2,058     2,057     2,055
Logic, merge           2,682     2,685     2,686
Logic, registers       909       930       929
Clock tree             872       1,034     1,091
Port buffers           2,465     2,465     2,465
Repair buffers         4,293     4,243     4,252
Hold cells             1,557     845       471
Tie cells              46        46        46
Standard cells         64,107    63,676    63,363
Cell area (um2)        10628.12  10635.35  10607.88
=====================  ========  ========  ========

The table gives the timing and clock figures. Slack comes from the sign-off
runs, clock figures from ``make check-clock-tree``, and the setup after
placement from the flow's log.

===================================  ====================  ====================
Figure                               r22                   b4
===================================  ====================  ====================
Setup at SS after placement (flow)   +32.3 ps              +49.6 ps
Setup, func, SS / TT / FF            +26.3 / +202.6 /      +35.7 / +188.0 /
                                     +249.0 ps             +239.4 ps
Hold, func, SS / TT / FF             +23.1 / +16.3 /       +25.5 / +17.1 /
                                     +7.3 ps               +9.3 ps
Setup at SS / hold at FF, shift      +204.9 / +7.3 ps      +226.4 / +9.3 ps
Clock insertion, SS / TT / FF        303.9 / 230.6 /       316.4 / 233.8 /
                                     189.9 ps              187.2 ps
Clock skew, SS / TT / FF             47.1 / 41.5 /         48.3 / 35.1 /
                                     39.1 ps               27.7 ps
Clock-pin slew, SS / TT / FF         49.2 / 40.8 /         47.8 / 36.0 /
                                     39.0 ps               31.9 ps
Static IR drop, VDD / VSS            0.55% / 0.66%         0.62% / 0.52%
Cell area, utilization (flow)        23,356 um2, 54%       23,335 um2, 54%
SRAM input hold at FF                +7.37 ps (wd_in)      +10.56 ps (addr_in)
===================================  ====================  ====================

4 Gate Enables
==============

``make gate-enables`` timed the enable of every clock gate on b4, setup at SS
and hold at FF, in func and in shift. The nine SRAM gates' enables have
+569.6 to +634.3 ps of setup and +64.2 to +97.7 ps of hold in func. In shift
the hold figures are the same, because the ICG view keeps an unconditional
copy of each enable check beside the one that ``scan_en`` disables. The
worst other gate has +187.9 ps of setup. The SRAM input hold at FF comes from
``make sram-hold`` on each run's netlist and parasitics (wd_in was r22's
worst hold path of the block).

5 Not Checked
=============

b2 and b3 were judged on the tree's placement estimates and not signed off.
b1 failed the clock tree check and was kept only for its power figure. The
SRAM view is typical only and its clock energy does not depend on slew, so
the SRAM figures are estimates. The activity has no glitches.
