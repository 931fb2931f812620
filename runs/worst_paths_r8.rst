.. ============================================================================
.. worst_paths_r8.rst : worst path of each path group on layout r8
.. ============================================================================

==========================================
Run r8: Worst Path of Each Path Group
==========================================

1 Run
=====

``make worst-paths`` timed the routed netlist of run r8 with the flow's SPEF
and the functional constraints, setup at SS and hold at FF, one timer session
per corner. The two sessions ran side by side and took about 5 s. Every group
had a worst path at both corners and every report was read. The figures come
from the flow's extraction, not from the sign-off command's own, so they differ
from the sign-off run on r8. Figures on an SRAM path rest on the typical-only
SRAM model and are estimates.

2 Groups
========

A path belongs to the first group that claims it, in this order: scan links,
crossings, SRAM read, power unit and accumulator, AHB-Lite, then the four clk
groups. The table gives the groups in report order.

============================== ==============================================
Group                          Paths
============================== ==============================================
Stream input to west register  From a ``stream_in_*`` or ``report_in_*`` port
East register to output        To a ``stream_out_*`` or ``report_out_*`` port
West to east register          ``u_stream_pipe.west_*`` to
                               ``u_stream_pipe.stream_out_*``
Core register to register      Every other clk path between flops, clock gate
                               enables and SRAM inputs
SRAM read                      From a ``fakeram_256x128`` clock pin through
                               its read data
Power unit and accumulator     Starting or ending in ``u_core.u_power*`` or
                               ``u_core.u_accum*``
AHB-Lite                       hclk paths between ``u_ahb*`` and the
                               ``ahb_*`` and ``hresetn`` ports
Crossings                      clk to hclk and back, every maximum delay
                               path, every path in ``u_cfg_cdc*``
Scan links                     Into a scan input, from ``scan_in`` or to
                               ``scan_out``, as func times them
============================== ==============================================

3 Results
=========

The table gives the slack in ps, the cells on the data path after the launch
point, and what limits each worst path.

============================== ======== ====== ============== ======== ====== ==============
Group                          Setup SS Stages Limited by     Hold FF  Stages Limited by
============================== ======== ====== ============== ======== ====== ==============
Stream input to west register  +82.49   2      hold cells     +19.63   3      clock skew
East register to output        +179.12  2      wire           +24.56   2      clock skew
West to east register          +325.75  3      wire           +72.12   3      clock skew
Core register to register      +34.20   24     logic depth    +16.94   1      clock skew
SRAM read                      +365.98  2      SRAM model     +213.61  2      clock skew
Power unit and accumulator     +28.20   15     logic depth    +15.83   2      clock skew
AHB-Lite                       +457.34  15     logic depth    +15.45   2      short path
Crossings                      +70.38   1      clock latency  +15.05   1      short path
Scan links                     +120.03  2      hold cells     +10.39   0      clock skew
============================== ======== ====== ============== ======== ====== ==============

The worst setup path of the block is in the power unit, and the worst hold
path is a scan link. Both agree with the flow's own figures for r8.

4 Report lines
==============

The power unit path starts at a squarer input register that drives 13 loads,
so its clock to output takes 112 of the path's 782 ps. The 15 cells after it
form the partial products and the 24-row carry-save tree of one squarer, down
to ``u_core.u_power.row_sum[11]``::

   13    8.95  119.35  111.77  404.77 ^ u_core.u_power.magnitude_imag[0][8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                 28.20   slack (MET)

The worst core path is not in the lanes but in the merge, from
``u_merge.job_valid`` to ``u_merge.order_keep[15]``, through 24 cells of the
entry comparison in the order stage (710 of 798 ps in logic).

The stream input is limited by its input buffer, which is a hold cell. It
drives the wire from the pin with a 230 ps slew, and a second hold cell
follows, so 255 of the 264 ps lie in the two::

    1    9.95  229.51  122.61  870.01 ^ input9628/Y (HB1xp67_ASAP7_75t_R)
    1    0.88   39.50  132.73 1008.21 ^ hold16836/Y (HB3xp67_ASAP7_75t_R)

The stream pass-through keeps 325.75 ps. Its three INVx1 drive the crossing
wire at 102 to 111 ps each (342 of 462 ps in wire and repeaters). The SRAM read
spends 240 of its 450 ps in the SRAM's own access arc (53%).

The worst crossing at SS is ``rst_n`` into the reset synchronizer, with a data
path of only 48 ps. Its input delay is given against the reference pin, so the
pin's 302 ps of clock latency enters a bound that is meant to ignore clock
latency::

                        444.40  746.71 ^ input external delay
                                 70.38   slack (MET)

At FF every functional group keeps at least 15 ps of hold slack. Most are
limited by a capture clock that arrives later than the launch clock, by up to
29 ps at the stream inputs.

5 Next
======

On the power unit, the squarer input registers would be duplicated or their
loads buffered, to take back part of the 112 ps launch, before any change to
the carry-save tree. On the merge path, the OA332 and AO331 chain of the
comparison would be sized up first. On the stream inputs, the hold delay would
move from the pin's buffer to the register end, so that a real buffer drives
the long wire. The ``rst_n`` bound is a question for the constraints, which
could give that input its delay without the reference pin.

6 Not covered
=============

This run times func only, setup at SS and hold at FF, with one set of RC
figures. Shift mode, TT, hold at SS and setup at FF were not timed here. A
group's worst path is sought among the 200 worst endpoints of each of its
queries in each path group, and a group with no path among them fails the run.
The layout will be rebuilt, and these figures hold for r8 only.
