.. ============================================================================
.. worst_paths_r21.rst : worst path of each path group on layout r21
.. ============================================================================

==========================================
Run r21: Worst Path of Each Path Group
==========================================

1 Run
=====

``make worst-paths`` timed the routed netlist of r21, the final layout, with
the flow's SPEF and the functional constraints, setup at SS and hold at FF,
one timer session per corner. The groups are those of the r8 record
(``worst_paths_r8.rst``). Every group had a worst path at both corners and
every report was read. The figures come from the flow's extraction, so they
differ by a few ps from the sign-off run on r21. Figures on an SRAM path rest
on the typical-only SRAM model and are estimates.

2 Results
=========

The table gives the slack in ps, the cells on the data path after the launch
point, and what limits each worst path, with the setup slack of r8 beside it.

============================== ======== ======== ====== ============== ======== ====== ==============
Group                          Setup SS r8       Stages Limited by     Hold FF  Stages Limited by
============================== ======== ======== ====== ============== ======== ====== ==============
Stream input to west register  +174.30  +82.49   1      port delay     +16.57   1      clock skew
                                                        cell
East register to output        +160.22  +179.12  2      wire           +30.93   2      clock skew
West to east register          +341.03  +325.75  3      wire           +54.48   2      clock skew
Core register to register      +25.23   +34.20   20     logic depth    +10.13   1      clock skew
SRAM read                      +311.06  +365.98  2      SRAM model     +228.32  2      short path
Power unit and accumulator     +20.79   +28.20   15     logic depth    +12.90   1      clock skew
AHB-Lite                       +464.37  +457.34  14     logic depth    +14.80   2      clock skew
Crossings                      +75.17   +70.38   1      clock latency  +13.55   1      short path
Scan links                     +90.71   +120.03  3      wire           +10.14   0      short path
============================== ======== ======== ====== ============== ======== ====== ==============

The worst setup path of the block is again in the power unit, 7.4 ps closer
than on r8, and the worst hold paths are a core path and a scan link at the
10 ps margin of the hold repair.

3 Report lines
==============

The power unit path starts at a squarer input register that drives 13 loads,
so its clock to output takes 107 ps of the 787 ps path. The 15 cells after it
form the partial products and the carry-save rows of one squarer::

   13    8.96   95.38  107.04  405.90 v u_core.u_power.magnitude_real[4][7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                 20.79   slack (MET)

The worst core path runs from the DMRS sequence register
``u_core.u_gold.seq_ab[0]`` into the comb sums of lane 0, through 20 cells
(676 of 779 ps in logic). On r8 the core's worst path was in the merge.

The stream input now passes one cell, the delay cell that serves as the port
buffer, and gained 92 ps of setup slack against r8, where a buffer and a hold
cell stood in series::

     1    5.45  109.34  153.98  895.80 v input9780/Y (HB4xp67_ASAP7_75t_R)
                                174.30   slack (MET)

The SRAM read spends 240 of its 460 ps in the SRAM's own access arc (52%). Its
setup slack fell by 55 ps against r8. At SS the SRAM's clock arrives 70 ps
after that of the register that captures its data, so the read loses that
much of the period. The crossing bound on ``rst_n`` still counts 299 ps of the
reference pin's latency in its input delay, as the r8 record notes.

4 Next
======

On the power unit, the squarer input registers would be duplicated, or their
13 loads buffered, to take back part of the 107 ps launch, before any change
to the carry-save rows. On the lane path, the sequence register's fanout into
all eight lanes would be copied per lane. At FF the core, scan and power
paths sit at 10 to 13 ps, which is the flow's hold margin, so no group has
hold to spare for a slower SRAM view.

5 Not covered
=============

This run times func only, setup at SS and hold at FF, with one set of RC
figures. Shift mode, TT, hold at SS and setup at FF were not timed here; the
sign-off run on r21 times all of them.
