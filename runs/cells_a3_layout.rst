.. ============================================================================
.. cells_a3_layout.rst : attempt 3, cells that the layout adds
.. ============================================================================

=============================================
Attempt a3: Cells That the Layout Adds
=============================================

1 Cause
=======

Layout r21 placed 9,742 cells more than synthesis gave it. Its stage logs and
databases were compared stage by stage. The table gives the cells that the
layout added, by kind.

==============================  =======  ====================================================
Kind                            Cells    Source
==============================  =======  ====================================================
``rebufferN``                   6,104    Timing-driven global placement, which keeps its
                                         buffers (4,082 of them inverters)
``remapN``                      1,723    Setup repair rebuilding logic cones, in place of
                                         837 synthesized cells
Synthesized cells removed       -2,141   Placement and repair
``inputN``, ``outputN``         2,464    Port buffers; 1,176 inputs become delay cells
Clock tree                      1,032    Leaf trees, 140 balance buffers, SRAM, trunk and
                                         root buffers
``holdN``                       497      249 after the tree, 179 at global route, 69 routed
Ties and ``load_slewN``         62       Electrical repair
==============================  =======  ====================================================

Of the placer's buffers, 3,159 sat on nets with more than 300 ps of slack and
913 on unconstrained nets. The port buffers stay, since sign-off wants one at
every port that switches, and each stream input is one delay cell straight
into its register. The balance buffers serve the skew. Of the hold cells, 164
had more slack on the final wires than their own delay plus the margin. They
could go only by an ECO with routing and timing after each removal, which was
not tried.

2 Runs
======

Each change was judged through the tree and global routing on one netlist,
against the run without it. The table gives the runs on r21's netlist.

=====  ==========================================  ========  ==========  ==========  ======
Run    Change                                      Cells at  Setup at    Hold at     Hold
                                                   global    global      global      cells
                                                   route     route       route
=====  ==========================================  ========  ==========  ==========  ======
r21    none                                        78,517    +19.5 ps    +10.0 ps    428
A      placer's buffers taken out on both passes   77,218    +17.2 ps    +7.9 ps     1,371
B      the same, only on the second pass           80,960    +19.5 ps    +6.9 ps     2,787
S      buffer behind an input delay cell removed   78,542    +23.3 ps    +10.0 ps    415
=====  ==========================================  ========  ==========  ==========  ======

Run A placed 2,601 fewer cells with better setup at placement (+47.5 against
+27.1 ps), but the hold cells rose with the arrival of the port registers'
clock branch. That branch is meant to arrive 50 ps ahead of the others, but
the balance can only delay branches, and its place in time follows
placement: 18 ps ahead in r21, 10 ps in A, and itself the latest in B. Run S
removed 12 buffers, which the repairs' variation outweighed.

On a1's netlist the port branch was then fed from the clock pin through its
own chain of buffers (runs C, D and E). The branch came out early, but the
hold cells only moved, from the input ports to the links from the west
register to the lane and merge arrival registers, which lost their inverters
in attempt a1. Run D, with the placer's buffers taken out as well, routed
68,751 cells against a1's 70,942 at the same setup and hold in the flow, but
its clock skew at SS came to 78.2 ps against the 80 ps limit, three clock
pins missed the 60 ps slew limit at SS, and its port branch routed 52.9 ps
ahead of the mean, which the sign-off port-skew limit of 44.4 ps does not
allow. The chain was dropped.

3 Change
========

The placer's buffers are taken out after each pass of global placement, and
the electrical repair buffers what the placed wires need. On a2's netlist
this is layout a3. Sign-off read a3's hold at -0.4 ps at two scan inputs,
where the flow's own timing read +10 ps. The flow read the constraints before
any wires, so the port budgets counted from an SRAM clock pin, which was
nearest the mean clock arrival then and 14 ps after it on the routed wires.
The constraints are now read again after global routing and after each
extraction, which gave layout a4.

4 Results
=========

The table gives a2, a3 and a4, all from one netlist.

===========================  ============  ============  ============
Figure                       a2            a3            a4
===========================  ============  ============  ============
Placed cells                 65,111        64,152        64,107
Repair buffers               6,249         4,293         4,293
Hold cells                   1,207         1,544         1,557
Clock tree                   1,005         872           872
Cell area, placed (um2)      10,661.3      10,635.4      10,628.1
Utilization (flow)           54%           54%           54%
Setup at SS, placement       +28.3 ps      +32.3 ps      +32.3 ps
Setup at SS, sign-off        +26.6 ps      +27.8 ps      +26.3 ps
Hold at FF, sign-off         +7.1 ps       -0.4 ps       +7.3 ps
Power at TT, workload        75.2 mW       74.9 mW       74.9 mW (r22)
===========================  ============  ============  ============

In a3 and a4 the port branch arrived last, so 1,165 of the hold cells lie on
the stream and report inputs. The attempt saves 1,004 cells and 33 um2 of
cell area against a2, at the same setup and a better hold.
