.. ============================================================================
.. hold_cells_r8.rst : hold cells of run r8 by class
.. ============================================================================

==============================
Run r8: Hold Cells by Class
==============================

1 Finding
=========

Run r8 contains 4,243 hold cells, which the repair names ``holdN``. It also
contains 638 port buffers that the repair resized to HB delay cells. ``make
hold-cells`` traced each hold cell forward to the endpoints that it reaches.
It then took the tightest of the eight worst hold paths to each endpoint that
pass the cell. Timing was at FF and SS in func, with the scan enable free as in
the layout flow, on the run's own ``final.spef``. Every cell has its least
slack at FF, so FF sets the count.

The table gives the classes at FF. Times are medians over endpoints in ps.
"Need" is the required time minus the arrival without the hold cells.
"Capture" is the capture clock's late arrival against the mean arrival of clk
(164.5 ps), and "mid" is the midpoint of its early and late arrivals against
the same mean. "Check" is the hold time plus uncertainty, less the
reconvergence credit. "Data" is the path delay without hold cells.

==================== ====== ========= ====== ======= ====== ====== ====== ======== ============
Class                Cells  Endpoints Need   Capture Mid    Check  Data   Slack    Still needed
                                                                          now      at 10 ps
==================== ====== ========= ====== ======= ====== ====== ====== ======== ============
Input port           2,573  1,185     +26.6  +16.5   +4.1   14.4   16.2   28.1     1,993
Scan, same group     937    903       -12.4  +13.2   +0.6   -4.4   31.7   28.9     151
Scan, other gate     68     53        -8.5   +11.5   -0.3   4.8    35.4   29.7     32
Functional           556    342       -9.7   +13.5   +1.6   6.0    38.3   30.9     184
SRAM pins            109    80        -0.4   +20.4   +8.5   53.0   73.8   40.5     49
Total                4,243                                                         2,409
==================== ====== ========= ====== ======= ====== ====== ====== ======== ============

"Still needed" is the script's estimate of how many of the cells would keep a
10 ps margin on the final wires. It assumes that removing a cell takes away its
delay and leaves the wires as they are. Note that this classing counts 2,573
cells on input ports, where the r8 record counted 2,401, because a cell goes
to the tightest path that passes it.

2 Input Port Paths
==================

Every input port cell but a few serves a west port register in the free west
region (``u_stream_pipe.west_iq``, 2,225 cells, and ``west_report_list``, 287
cells). These lines are from the report.

.. code-block:: text

   FF: mean 164.5 ps, reference u_core.lane[0].u_lane.sum_iq[3]$_DFF_P_/CLK early 152.5 late 176.5 ps
     free (west)                               2309   1031         16.7   26.9
     clkbuf_leaf_8_clk_west                     103     40         16.4   25.5

The -min 0 input delay counts from the reference pin's early arrival, which is
12.0 ps before the mean. The capture register is timed at its late arrival,
which is 16.5 ps after the mean. Only 4.1 ps of this is the register's nominal
lateness. The rest is the early and late derate, which spreads one pin's
arrival by 24 ps over an insertion of 165 ps. A port path gets no
reconvergence credit for the trunk that the reference and the capture share.
With a 14.4 ps hold check and a 16.2 ps data path, each endpoint needs 26.6 ps
of delay, or 36.6 ps with the margin. That takes 2.2 cells per endpoint.

Run r7 was timed from the sign-off copy of its DEF with the sign-off
extraction, because the run's own SPEF was not kept. The script fails that run
because 16 drivers are not annotated, so the r7 figures below are indicative.
Both runs place about the same capture arrivals. The difference is the data
path, which is 2.4 ps shorter in r8. This matches the repair resizing fewer
port buffers to delay cells (981 in r7, 638 in r8), so hold cells made up the
difference.

=============================== ========= =========
Input port figure (FF)          r7        r8
=============================== ========= =========
Hold cells                      2,157     2,573
Endpoints                       1,193     1,185
Port buffers resized to HB      981       638
Need (ps)                       24.0      26.6
Capture, mid against mean (ps)  +4.7      +4.1
Data path (ps)                  18.6      16.2
=============================== ========= =========

3 Scan Links
============

The table counts r8's scan links by the clock relation of their two flops.
"Skew" is the capture clock's mid arrival less the launch clock's, in ps.

========================= ====== ================================ ======== ======== ==========
Link                      Links  With 0 / 1 / 2 / 3+ hold cells   Cells    Length   Skew,
                                                                           um       with cells
========================= ====== ================================ ======== ======== ==========
Same leaf buffer          10,242 10,241 / 1 / 0 / 0               1        1.5      +2.3
Same group, other leaf    3,835  2,933 / 869 / 32 / 1             936      3.8      +0.3
Other gate                58     5 / 39 / 13 / 1                  68       2.6      -0.8
========================= ====== ================================ ======== ======== ==========

Skew does not explain the cells inside a group, since the median link with a
cell sees 0.3 ps. The links are short as well. Without its cells the median
link would still meet hold by 12.4 ps, which is more than the 10 ps margin.
Most of these cells came from the last repair round, on the extracted wires
before fill. That round started at a worst hold slack of 9.2 ps with 12
endpoints under the margin, yet it inserted 1,061 cells.

The table gives the stage at which each class was inserted.

==================== ====== ====== ======
Class                CTS    Route  Finish
==================== ====== ====== ======
Input port           2,158  415    0
Scan, same group     96     73     768
Scan, other gate     37     18     13
Functional           127    165    264
SRAM pins            41     52     16
==================== ====== ====== ======

Note that the free flops form one group, as in the stitch, and that this group
spans four region buffers.

4 Fixes
=======

The table gives the estimated cell count after each fix, from the same report.

======================================================== ============ ============
Fix                                                      Input port   All classes
======================================================== ============ ============
None (r8 as built)                                       2,573        4,243
Cells that keep a 10 ps margin on final wires            1,993        2,409
Same, with a 5 ps margin                                 1,875        2,064
Port registers balanced to the mean, 10 ps margin        1,912        2,328
Port registers 15 ps before the mean, 10 ps margin       1,172        1,588
======================================================== ============ ============

The following fixes are recommended.

1. Give the routed repair round in the finishing stage a 5 ps hold margin.
   Its wires are extracted and final, so a smaller guard should be enough.
   That round added 1,061 cells for 12 endpoints, 768 of them on scan links,
   and the saving is up to those 1,061 cells.
2. Clock the west port registers (``u_stream_pipe.west_*``) about 15 ps before
   the mean by driving their leaf buffers one level higher. This is within
   sign-off's window for port registers, and it saves about 820 of the 1,993
   cells that the port paths still need. Balancing them to the mean saves only
   81 cells, because they are only 4.1 ps late. The paths out of these
   registers lose the 15 ps and must be checked at SS.
3. Remove the surplus after the last repair. Trimming the cells whose path
   keeps the margin without them takes r8 from 4,243 to about 2,409 cells.
   This needs a removal that checks each path, and it is untried.

Reordering the scan links by leaf buffer is not recommended now. With skew
near 0 ps, it could save at most the 151 cells inside a group that are still
needed.

5 Not Checked
=============

The estimates assume that removing a cell leaves the wires in place, so they
can be a few ps off. Shift mode was not timed on its own. Only FF and SS were
timed, and only the eight worst paths to each endpoint were read. No fix above
has been built or signed off.

6 Result
========

Not one of the fixes above went in as written. The cause found in section 3,
padding of endpoints that met the margin, was removed at its source in every
repair round, and the port buffers of section 2 became delay cells, which
serve the hold need of the ports without a cell of their own. The west port
registers also got a clock branch that arrives early. The layout record of
r9 to r21 (``layout_r21_clock_hold.rst``) gives the changes and the runs. The
table compares the classes, from the same script at FF.

====================  =======  =======
Class                 r8       r21
====================  =======  =======
Input port            2,573    10
Scan, same gate       937      105
Scan, other gate      68       36
Functional            556      144
SRAM pins             109      202
Total                 4,243    497
====================  =======  =======

The SRAM class grew because the repair now aims at the margin on the write
data and no longer leaves it to cells that padded other endpoints.
