.. ============================================================================
.. worst_paths_r23.rst : worst path of each path group on layout r23
.. ============================================================================

==========================================
Run r23: Worst Path of Each Path Group
==========================================

1 Run
=====

``make worst-paths`` timed the routed netlist of r23, the layout of release
1.2, with the flow's SPEF and the functional constraints, setup at SS and hold
at FF, one timer session per corner. The groups are those of the r22 record.
Every group had a worst path at both corners and every report was read. The
figures come from the flow's extraction, so they differ by a few ps from the
sign-off run. Figures on an SRAM path rest on the typical-only SRAM model and
are estimates.

2 Results
=========

The table gives the slack in ps and what limits each worst path, with the
setup slack of r22 beside it.

============================== ======== ======== ====== ============== ======== ====== ==============
Group                          Setup SS r22      Stages Limited by     Hold FF  Stages Limited by
============================== ======== ======== ====== ============== ======== ====== ==============
Stream input to west register  +123.97  +169.11  1      hold cells     +24.54   1      short path
East register to output        +169.90  +182.69  1      logic depth    +24.01   1      clock skew
West to east register          +325.81  +281.57  4      wire           +29.20   1      clock skew
Core register to register      +37.39   +29.34   23     logic depth    +10.26   1      clock skew
SRAM read                      +337.66  +334.12  2      SRAM model     +199.64  2      clock skew
Power unit and accumulator     +26.49   +22.45   24     logic depth    +11.27   1      clock skew
AHB-Lite                       +472.86  +516.57  16     logic depth    +12.63   2      clock skew
Crossings                      +70.74   +113.24  1      clock latency  +14.45   1      short path
Scan links                     +116.56  +107.31  1      logic depth    +10.08   0      short path
============================== ======== ======== ====== ============== ======== ====== ==============

The worst setup path of the block is still in the power unit, from the carry
register ``row_carry[0]`` of a squarer row into the energy sum
``energy[23]``, and 4.0 ps further from failing than r22's
``row_carry[48]`` to ``energy[71]``. The core's worst setup path runs from
the sequence register ``seq_ab`` into a lane's comb sum. The stream input
paths lost 45 ps of setup, because the port registers' clock now arrives 84
ps before the launch reference, against 38 ps on r22, and the same delay cells
stand on the inputs. That earlier clock raised the worst input hold from +11.2
to +24.5 ps. The crossings lost 42 ps, since the reset synchronizer's input
counts from the reference pin of the port budgets, whose latency rose from
279 to 311 ps.

3 Review Point of Release 1.1
=============================

The worst setup path of r22, from ``row_carry[48]`` to ``energy[71]``, had
+22.5 ps on the flow's extraction and +26.3 ps at sign-off. On r23 the power
unit's worst path is ``row_carry[0]`` to ``energy[23]`` with +26.5 ps on the
flow's extraction. The sign-off figure of r23 is in the record "Sign-off Run
on Layout r23".

4 Not covered
=============

This run times func only, setup at SS and hold at FF, with one set of RC
figures. Shift mode, TT, hold at SS and setup at FF were not timed here. The
whole sign-off run on r23 times all of them.
