.. ============================================================================
.. layout_r21_clock_hold.rst : frozen outline, clock-pin slew and hold cells
.. ============================================================================

====================================================
Runs r9 to r21: Frozen Outline, Clock Slew and Hold
====================================================

1 Outline
=========

The floorplan derived the die from the synthesized cell area, so any change
of the netlist moved the outline and the pins. From r9 on the die and the core
are fixed in the flow settings at the figures of r8 (die 187.704 x 236.250 um,
core 185.544 x 231.930 um). The floorplan still prints the starting outline
that the netlist would give, for comparison. r9 printed this.

.. code-block:: text

   Starting outline: cells and SRAMs 22371 um2, core 185.518 x 231.898 um at 0.52
   Floorplan: cells and SRAMs 22371 um2, core 185.544 x 231.930 um, die 187.704 x 236.250 um, utilization 0.520

The floorplan check holds the placed die to the frozen figures. On the bad
floorplan case, whose die is 0.432 x 0.540 um larger, it reports
``die (0.000 0.000) (188.136 236.790) um, expected the frozen outline (0 0)
(187.704 236.250) um``.

2 Clock-Pin Slew
================

The clock tree check now reads the slew at every pin of both trees at SS, TT
and FF in func and shift, and the constraints state the 60 ps limit. On r8 it
failed at SS with 19 pins over the limit (72.7 ps at a trunk buffer). r9, the
first run built with the limit in the constraints, still missed it at SS at
four trunk loads (62.6 ps), because the balance buffers and the SRAM clock
buffers load the trunk after the tree is built.

The tree stage now sizes up each clock buffer or clock gate whose load pins
are over 50 ps at SS on placement estimates, before the delay rounds of the
balance and again after them. The table gives the worst clock-pin slew of r21
by corner and mode. Func and shift give the same figures, since case analysis
does not change a slew.

======  =====  ============  ===========  ==========================================
Corner  Mode   clk (ps)      hclk (ps)    Worst clk pin
======  =====  ============  ===========  ==========================================
SS      func   54.7          34.8         ``clk_sram_buf_..._bank_5_...``/A
SS      shift  54.7          34.8         same
TT      func   42.7          26.0         ``clkbuf_leaf_9_clk_trunk``/A
TT      shift  42.7          26.0         same
FF      func   42.3          22.1         ``clkbuf_leaf_9_clk_trunk``/A
FF      shift  42.3          22.1         same
======  =====  ============  ===========  ==========================================

3 Hold Cells
============

``hold_cells_r8.rst`` gives the classes of r8's 4,243 hold cells and their
causes. Three changes act on them.

* Hold repair no longer pads endpoints that already meet the 10 ps margin.
  In r8 the routed round found 12 endpoints under the margin and added 1,061
  cells, most of them on scan links that met hold by 12 ps without them.
* The buffers of the stream and report inputs become delay cells
  (HB4xp67) once the tree is built. A port path then takes one cell where it
  took a port buffer and one or two hold cells. The swap follows the tree,
  because with the delay cells in place from placement on (r12 to r14) the
  tree builder delayed the east region by 40 ps for hold, and every branch
  was padded to it.
* The west port registers (``u_stream_pipe.west_*``) have a clock branch of
  their own, which the balance pads to no less than 50 ps before the latest
  branch at SS. Their hold paths start at the early arrival of the port
  budgets' reference, which lies 12 ps before the mean at FF.

The first two changes left the SRAM write data thin. These nets run past all
nine SRAMs, and the routed round's hold cells on them lost 5 to 8 ps when
the nets were routed again (sign-off hold +3.6 ps on r16, flow +2.5 ps on
r18). A second hold pass after ``repair_design`` and a second routed round
on a new extraction now mend the endpoints that the first round left under
the margin. Two other ways were tried and dropped: a 15 ps margin for the
routed round (r19) added 1,252 cells, and a larger hold uncertainty on the
SRAM clock pins in the flow (r20) made the route stage pad 686 port paths
that meet hold on the final wires.

The table compares r8 and r21 by class, from ``make hold-cells`` at FF.

====================  =======  =======
Class                 r8       r21
====================  =======  =======
Input port            2,573    10
Scan, same gate       937      105
Scan, other gate      68       36
Functional            556      144
SRAM pins             109      202
Total hold cells      4,243    497
Port delay buffers    638      1,183
Placed cells          79,454   75,584
====================  =======  =======

"Port delay buffers" are port buffers that are delay cells, which replace a
buffer and take no cell of their own. The scan links were not reordered by
leaf buffer after the tree. On r8 the links with cells inside one gate saw a
median skew of 0.3 ps and met hold by 12 ps without their cells, so the
order was not their cause, and r21 keeps 105 of them.

4 Side Effects
==============

The table gives the clock tree and the flow's own timing of r8 and r21.

=========================================  ===============  ===============
Figure                                     r8               r21
=========================================  ===============  ===============
clk insertion at SS, max (ps)              319.6            328.7
clk skew at SS / FF (ps)                   33.5 / 26.2      55.4 / 39.5
Worst clock-pin slew at SS (ps)            72.7             54.7
Setup WNS, SS, flow (ps)                   +28.2            +20.8
Hold WNS, FF, flow (ps)                    +10.4            +10.1
Design area (um2)                          24,602           24,391
=========================================  ===============  ===============

The skew rose because the port register branch arrives early by design, and
because the sizing after the delay rounds speeds up some branches. Both stay
inside the 350 ps and 80 ps limits.

5 Not Checked
=============

The figures in this record are the flow's and the block's own checks. The
sign-off figures of the final layout are in its sign-off record. The savings
of each change were not measured one at a time, since several changes went
into each run.
