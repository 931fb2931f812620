.. ============================================================================
.. worst_paths_r22.rst : worst path of each path group on layout r22
.. ============================================================================

==========================================
Run r22: Worst Path of Each Path Group
==========================================

1 Run
=====

``make worst-paths`` timed the routed netlist of r22, the layout of release
1.1, with the flow's SPEF and the functional constraints, setup at SS and hold
at FF, one timer session per corner. The groups are those of the r21 record,
and the pass-through group now ends at the east registers ``east_*``. Every
group had a worst path at both corners and every report was read. The figures
come from the flow's extraction, so they differ by a few ps from the sign-off
run. Figures on an SRAM path rest on the typical-only SRAM model and are
estimates.

2 Results
=========

The table gives the slack in ps and what limits each worst path, with the
setup slack of r21 beside it.

============================== ======== ======== ====== ============== ======== ====== ==============
Group                          Setup SS r21      Stages Limited by     Hold FF  Stages Limited by
============================== ======== ======== ====== ============== ======== ====== ==============
Stream input to west register  +169.11  +174.30  1      hold cells     +11.22   1      clock skew
East register to output        +182.69  +160.22  2      logic depth    +24.04   1      clock skew
West to east register          +281.57  +341.03  4      wire           +64.50   1      clock skew
Core register to register      +29.34   +25.23   16     logic depth    +10.23   0      clock skew
SRAM read                      +334.12  +311.06  2      SRAM model     +213.31  2      clock skew
Power unit and accumulator     +22.45   +20.79   24     logic depth    +11.05   2      clock skew
AHB-Lite                       +516.57  +464.37  15     logic depth    +12.29   2      clock skew
Crossings                      +113.24  +75.17   1      clock latency  +13.16   1      short path
Scan links                     +107.31  +90.71   3      wire           +10.08   0      clock skew
============================== ======== ======== ====== ============== ======== ====== ==============

The worst setup path of the block is again in the power unit, now from a
carry register of a squarer row into the energy sum, and 1.7 ps further from
failing than on r21. The core's worst path runs from a back setting of the
control unit into the store's holding registers.

3 Paths of the release 1.0 review
=================================

The two paths that limited r21 were timed again on r22 in a session of the
flow, at SS with the extracted wires and the constraints read after them.
Both gained slack, so neither needed a fix.

==========================================  ========  ========
Start                                       r21       r22
==========================================  ========  ========
Squarer input registers ``magnitude_*``     +20.8     +29.9
DMRS sequence register ``seq_ab``           +25.2     +33.4
==========================================  ========  ========

The pass-through from the west to the east register lost 59 ps of setup
slack. The link lost its inverter, and the placement put more repeaters on
its 190 um, so 426 of its 509 ps are wire and repeaters. It keeps 282 ps.

4 Not covered
=============

This run times func only, setup at SS and hold at FF, with one set of RC
figures. Shift mode, TT, hold at SS and setup at FF were not timed here. The
whole sign-off run on r22 times all of them.
