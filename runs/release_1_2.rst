.. ============================================================================
.. release_1_2.rst : release 1.1 against release 1.2
.. ============================================================================

=========================================
Release 1.1 (r22) and Release 1.2 (r23)
=========================================

1 Runs
======

Release 1.1 is layout r22, and release 1.2 is layout r23. The figures of each
come from its whole sign-off run (records "Sign-off Run on Layout r22" and
"Sign-off Run on Layout r23"), split by ``make power-classes`` and ``make
cell-classes``, with the clock figures of ``make checks`` and the SRAM input
hold of ``make sram-hold``. Layout r23 is the layout of attempt p4's second
try (p5), which ``make layout`` rebuilt byte for byte from the release's
commits. The baseline power table is the record "Run r22: Power by Class,
Unit and Gate", and each attempt has its own record (attempts p1 to p4).

2 Attempts
==========

The table lists every layout of release 1.2 with its change, the block's
power from the sign-off power check and its placed cells. Each attempt was
judged on its placement and tree before it was routed, and every kept one
was signed off with ``--only slack,electrical,power`` and ``--only ir``.

=======  ==========================================  =========  =======  ==========
Layout   Change                                      Power      Cells    Kept
=======  ==========================================  =========  =======  ==========
r22      Release 1.1                                 74.874 mW  64,107
b1       p1: SRAM gates beside the leaf buffers      48.963 mW  63,676   no, clock
                                                                         tree failed
b2       p1: gates one level above the leaves        not run             no, slew
b3       p1: gates on the main trunk                 not run             no, latency
b4       p1: gates on a trunk branch of their own    49.090 mW  63,363   yes
p2       p2: SRAM write bus low between writes       48.951 mW  63,689   yes
p3       p3: lane sums narrowed behind the store     48.372 mW  59,541   yes
p4       p4: delay buffers behind the gates          48.014 mW  58,728   yes
p5       p4 with the holding gate advanced and       47.916 mW  58,194   yes, r23
         advanced branches rounded to the nearest
=======  ==========================================  =========  =======  ==========

3 Next Consumers
================

Once the SRAM clocks were gated (layout b4), the largest classes were the
2 mW that the specification adds to each SRAM (18.000 mW), which no design
change can reach, the flops and clock gates (12.086 mW), the repair buffers
(5.769 mW) and the clock tree (4.345 mW). By unit, after the store with its
SRAMs (22.085 mW), they were the stream pipe (6.047 mW) and the lanes (4.803
mW). The table gives where their power went in b4 and what was done.

==========================  ===================================================  ==========================
Class or unit               Where the power goes                                 Action
==========================  ===================================================  ==========================
Flops and clock gates       2,216 stream pipe flops on no gate, 6.047 mW, which  None for the stream pipe.
                            carry every bit on every cycle by the requirements.  The gated groups open
                            The 72 register gates open on 0.00004 to 0.6616      only when their data
                            of the cycles, each on its data's cycles and 37      change.
                            more, which the r22 record puts down to the
                            power-on reset. The report input registers (0.434
                            mW), the control registers (0.331 mW) and the
                            crossing registers (0.350 mW) run free.
Repair buffers              4.326 mW on the nets of the west stream registers,   p2 on the write bus.
                            which cross the die every cycle. 0.662 mW on the
                            store's write bus past the nine SRAMs, which
                            toggled on the reads of second symbols too.
Clock tree                  151 delay buffers of the branch balance, 0.477 mW,   p4 on the delay buffers.
                            in front of the gates, so they toggle on every
                            cycle. The rest drives the free registers and the
                            gates' own trees.
Store logic                 7,751 cells and 0.672 mW narrowing the lane sums in  p3 on the narrowing.
                            every lane on every sample, for holding registers
                            that load once a PRB.
Lanes                       2.391 mW of adders, all of whose results are used,   None.
                            and 2.411 mW of gated flops.
Hold cells                  471 cells and 0.077 mW in b4. r22's 1,165 stream     None needed.
                            input hold cells were gone with b4's tree.
SLVT leakage                The standard cells leak 0.1 mW at TT in all.         None.
==========================  ===================================================  ==========================

The report input registers run free because they sample the report port on
every cycle, as the stream pipe's do. The crossing and register file flops
on ``hclk`` were left, because gating them changes the configuration
crossing that the sign-off's crossing entries describe.

4 Power
=======

The table gives the power check's figures in mW for the workload at TT.

=============  ======  ======
Figure (mW)    r22     r23
=============  ======  ======
Internal       42.312  16.189
Switching      13.303  12.467
Leakage        1.259   1.260
Clock          4.072   4.222
Sequential     12.004  11.741
Combinational  12.240  11.355
Macro          46.557  20.597
Total          74.874  47.916
=============  ======  ======

The table gives the power of each class in mW. The SRAM clock pins are the
SRAM view's clock energy times the density of each SRAM's clock pin in the
activity, and the addition is the 2 mW per SRAM of the sign-off
configuration.

=====================  ======  ======
Class                  r22     r23
=====================  ======  ======
Flops and clock gates  12.102  11.819
SRAM clock pins        27.263  1.335
SRAM other pins        0.134   0.102
SRAM leakage           1.160   1.160
SRAM addition          18.000  18.000
Register polarity      0.257   0.269
Logic, stream pipe     0.000   0.000
Logic, beam select     0.206   0.111
Logic, control         0.009   0.011
Logic, sequence        0.040   0.047
Logic, lanes           2.407   2.363
Logic, store           0.800   0.751
Logic, power unit      0.445   0.444
Logic, accumulator     0.394   0.403
Logic, slot end        0.005   0.005
Logic, ranker          0.008   0.008
Logic, merge           0.139   0.143
Logic, registers       0.004   0.004
Clock tree             3.974   4.144
Port buffers           1.423   1.481
Repair buffers         5.783   5.239
Hold cells             0.321   0.077
Tie cells              0.000   0.000
=====================  ======  ======

The table gives the power of each unit in mW, with the SRAMs and their
addition in the store.

==============  ======  ======
Unit            r22     r23
==============  ======  ======
Stream pipe     6.055   5.824
Beam select     0.631   0.540
Control         0.382   0.393
Sequence        0.215   0.223
Lanes           4.810   4.662
Store           47.991  22.023
Power unit      1.076   1.079
Accumulator     0.754   0.764
Slot end        0.030   0.030
Ranker          0.026   0.025
Merge           0.984   0.994
Registers       0.419   0.417
Clock tree      3.974   4.144
Port buffers    1.423   1.481
Repair buffers  5.783   5.239
Hold cells      0.321   0.077
Tie cells       0.000   0.000
==============  ======  ======

5 Cells and Area
================

The table gives the placed cells by class and the cell area.

=====================  ========  =======
Class                  r22       r23
=====================  ========  =======
Flops and clock gates  13,860    14,128
SRAMs                  9         9
Register polarity      4,432     4,942
Logic, stream pipe     1         0
Logic, beam select     523       526
Logic, control         350       335
Logic, sequence        2,907     2,868
Logic, lanes           4,793     4,541
Logic, store           8,118     2,500
Logic, power unit      8,291     8,286
Logic, accumulator     3,869     3,793
Logic, slot end        2,081     2,014
Logic, ranker          2,058     2,094
Logic, merge           2,682     2,689
Logic, registers       909       908
Clock tree             872       1,199
Port buffers           2,465     2,465
Repair buffers         4,293     4,346
Hold cells             1,557     514
Tie cells              46        46
Standard cells         64,107    58,194
Cell area (um2)        10628.12  9955.30
=====================  ========  =======

6 Timing, Clock and IR
======================

The table gives the sign-off slack of every corner and mode in ps, the clock
figures of the clock tree check, and the IR drop of the sign-off run.

=====================================  ====================  ====================
Figure                                 r22                   r23
=====================================  ====================  ====================
Setup, func, SS / TT / FF              +26.3 / +202.6 /      +29.4 / +172.4 /
                                       +249.0                +226.6
Hold, func, SS / TT / FF               +23.1 / +16.3 / +7.3  +25.3 / +15.9 / +8.6
Setup, shift, SS / TT / FF             +204.9 / +430.3 /     +211.1 / +433.4 /
                                       +553.0                +555.0
Hold, shift, SS / TT / FF              +23.1 / +16.3 / +7.3  +25.3 / +15.9 / +8.6
Setup at SS after placement (flow)     +32.3                 +29.4
Clock insertion, clk, SS / TT / FF     303.9 / 230.6 /       330.1 / 245.1 /
                                       189.9                 200.0
Clock skew, clk, SS / TT / FF          47.1 / 41.5 / 39.1    68.6 / 52.2 / 45.4
Clock-pin slew, clk, SS / TT / FF      49.2 / 40.8 / 39.0    51.2 / 47.5 / 47.2
SRAM input hold at FF                  +7.4 (wd_in)          +10.5 (addr_in)
Static IR drop, VDD / VSS              0.55% / 0.66%         0.60% / 0.72%
Cell area, utilization (flow)          23,356 um2, 54%       22,683 um2, 53%
Power, workload at TT                  74.9 mW               47.9 mW
=====================================  ====================  ====================

The skew rose because the port registers and now the holding registers are
balanced 50 ps ahead of the latest branch, and the latest branch came later
on this placement. Every clock figure stays within its limit (350 ps, 80 ps,
60 ps). The IR drop rose slightly with less power, because its worst points
are local: the SRAM gates' tree root for VDD and the port registers' tree
root for VSS. Power, IR and every path through an SRAM rest on the
typical-only SRAM view and are estimates.
