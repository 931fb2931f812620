.. ============================================================================
.. release_1_1.rst : release 1.0 against release 1.1
.. ============================================================================

=========================================
Release 1.0 (r21) and Release 1.1 (r22)
=========================================

1 Runs
======

Release 1.0 is layout r21, and release 1.1 is layout r22. The figures of each
come from its whole sign-off run (``signoff_r21.rst``, ``signoff_r22.rst``),
the cell table of ``make cell-classes``, the clock tree check of ``make
checks`` and the flow's finishing log. The attempts between them have their
own records: ``cells_a1_polarity.rst``, ``cells_a2_slot_end.rst`` and
``cells_a3_layout.rst``.

2 Cells and Area
================

The table gives the placed cells by class and the area.

=================================  ============  ============
Figure                             r21           r22
=================================  ============  ============
Flops and clock gates              14,306        13,860
Register polarity inverters        7,450         4,432
Logic of the units                 43,668        36,582
Clock tree                         1,032         872
Port buffers                       2,464         2,465
Repair buffers                     6,121         4,293
Hold cells                         497           1,557
Tie cells                          46            46
Placed cells                       75,584        64,107
Synthesized cells                  65,842        54,647
Cell area (um2)                    11,663.7      10,628.1
Utilization of the core (flow)     57%           54%
Wire length (um)                   809,550       767,013
=================================  ============  ============

The placed count is 28% above the planned 50,000, and the pending row
``placed_cells`` keeps it with the classes. The hold cells tripled because
the port registers' clock branch now arrives last, so each stream input
needs a hold cell beside its delay cell (1,165 of them), and because the
links that lost their inverters are shorter.

3 Timing, Clock and Power
=========================

The table gives the sign-off slack of every corner and mode in ps, and the
clock, IR and power figures.

=====================================  ====================  ====================
Figure                                 r21                   r22
=====================================  ====================  ====================
Setup, func, SS / TT / FF              +26.2 / +172.8 /      +26.3 / +202.6 /
                                       +226.9                +249.0
Hold, func, SS / TT / FF               +14.3 / +14.9 / +6.3  +23.1 / +16.3 / +7.3
Setup, shift, SS / TT / FF             +201.7 / +431.0 /     +204.9 / +430.3 /
                                       +550.8                +553.0
Hold, shift, SS / TT / FF              +14.3 / +14.9 / +6.3  +23.1 / +16.3 / +7.3
Clock insertion, clk, SS / TT / FF     328.7 / 248.6 /       303.9 / 230.6 /
                                       203.1                 189.9
Clock skew, clk, SS / TT / FF          55.4 / 45.2 / 39.5    47.1 / 41.5 / 39.1
Clock-pin slew, clk, SS / TT / FF      54.7 / 42.7 / 42.3    49.2 / 40.8 / 39.0
Port register skew, clk, SS            20.6                  11.1
Static IR drop, VDD / VSS              0.52% / 0.65%         0.55% / 0.66%
Power, workload at TT                  75.2 mW               74.9 mW
Own list ready                         50 cycles             95 cycles
=====================================  ====================  ====================

Insertion, skew and slew come from the clock tree check, late arrivals with
the derates. The SRAMs take 46.6 mW of the power in both releases, so the
standard cells' 1,036 um2 less area saves only 0.3 mW. Power, IR and every
path through an SRAM rest on the typical-only SRAM view and are estimates.

4 Worst Paths
=============

The worst path of each path group on r22 is in ``worst_paths_r22.rst``. The
worst setup path of the block is in the power unit (+22.5 ps on the flow's
extraction), and the two paths that limited r21, from the squarer input
registers and from the DMRS sequence register, gained 9.1 and 8.2 ps.

5 Every Attempt by Class
========================

The table gives the cells by class of the synthesized netlists and of the
routed layouts of every attempt, from ``make cell-classes``. syn2 is the
netlist of release 1.0, pol2 has the register polarity alone at the default
effort, a1 syn adds the highest effort and syn3 the shared slot end. The
layouts are r21 (release 1.0), a1 and a2 with the flow of release 1.0, a3
without the placer's buffers, and a4 with the constraints read again on the
routed wires, which is r22.

============================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Class                         syn2       pol2       a1 syn     syn3       r21        a1         a2         a3         a4 = r22
============================  =========  =========  =========  =========  =========  =========  =========  =========  =========
Flops and clock gates         14,306     14,306     14,306     13,860     14,306     14,306     13,860     13,860     13,860
Register polarity             7,751      5,222      5,089      4,449      7,450      4,898      4,285      4,434      4,432
Logic, stream pipe            2          1          1          1          0          1          1          1          1
Logic, beam select            524        524        523        524        518        519        517        523        523
Logic, control                364        363        346        353        347        334        341        351        350
Logic, sequence               2,957      2,936      2,874      2,895      2,952      2,872      2,882      2,907      2,907
Logic, lanes                  4,930      4,923      4,711      4,698      4,946      4,711      4,683      4,798      4,793
Logic, store                  9,505      9,248      8,255      8,137      9,341      8,063      7,953      8,120      8,118
Logic, power unit             8,633      8,633      8,193      8,224      8,622      8,189      8,187      8,300      8,291
Logic, accumulator            3,938      3,865      3,812      3,816      3,975      3,871      3,801      3,894      3,869
Logic, slot end               7,049      7,007      6,696      2,078      7,025      6,686      2,076      2,085      2,081
Logic, ranker                 2,184      2,196      2,026      2,021      2,275      2,039      2,013      2,065      2,058
Logic, merge                  2,730      2,763      2,709      2,672      2,708      2,709      2,643      2,685      2,682
Logic, registers              952        947        903        902        959        912        898        909        909
Clock tree                    0          0          0          0          1,032      1,050      1,005      872        872
Port buffers                  0          0          0          0          2,464      2,465      2,464      2,465      2,465
Repair buffers                0          0          0          0          6,121      6,517      6,249      4,293      4,293
Hold cells                    0          0          0          0          497        754        1,207      1,544      1,557
Tie cells                     17         17         17         17         46         46         46         46         46
Total                         65,842     62,951     60,461     54,647     75,584     70,942     65,111     64,152     64,107
Cell area (um2)               9,730.7    9,604.5    9,423.2    8,723.0    11,663.7   11,411.3   10,661.3   10,635.4   10,628.1
============================  =========  =========  =========  =========  =========  =========  =========  =========  =========
