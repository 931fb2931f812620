.. ============================================================================
.. cells_a1_polarity.rst : attempt 1, register polarity and synthesis effort
.. ============================================================================

==================================================
Attempt a1: Register Polarity and Synthesis Effort
==================================================

1 Cause
=======

ASAP7's scan flops have only an inverted output, and synthesis keeps the
polarity of every register, so each register that feeds another register or
a port needs an inverter behind its QN output. The cell table of release 1.0
(``runs/cells_r21.rst``) counts 7,751 such inverters in the synthesized
netlist. The stream pipe alone held 2,214 of them, one for each bit of the
west and east stream registers, and the lane input register and the merge
arrival register each added one for every bit that they take from the west
register.

Synthesis was first run without the rule that keeps each register's polarity
and with the free register policy. It stored no register as its complement
and gave 65,471 cells against 65,851, so the polarity is set in the RTL.

2 Changes
=========

The east stream register, the beam-select lane register and the merge
arrival register now hold the complement of their value (``east_iq_n``,
``lane_iq_n``, ``arrive_list_n`` and their neighbours). The west register's
inverted output then feeds them directly, and the east register's inverted
output is the stream output. The RTL still states every register, so the
equivalence of the netlist to the RTL stays register by register and needs
no other mode. The complement was also tried on the merge job register and
on the ranker's entries. Both grew the netlist (by 311 and 567 cells) and
were taken back.

Synthesis then runs at its highest effort, which builds further versions of
the design and keeps the one that the layout estimate rates best.

3 Results
=========

The table gives the synthesized cells and the routed layout a1, built by the
flow of release 1.0 from the new netlist. The layout figures come from
``make cell-classes``, the flow's logs and sign-off runs of the slack and
electrical checks.

===========================  ============  ============  ============
Figure                       Release 1.0   Polarity      a1 (polarity
                             (syn2, r21)   alone (pol2)  and effort)
===========================  ============  ============  ============
Synthesized cells            65,842        62,951        60,461
Register polarity cells      7,751         5,222         5,089
Placed cells                 75,584                      70,942
Register polarity, placed    7,450                       4,898
Repair buffers               6,121                       6,517
Hold cells                   497                         754
Cell area, placed (um2)      11,663.7                    11,411.3
Utilization (flow)           57%                         56%
Setup at SS, placement       +27.1 ps                    +45.4 ps
Setup at SS, sign-off        +26.2 ps                    +27.2 ps
Hold at FF, sign-off         +6.3 ps                     +9.2 ps
Power at TT, workload        75.2 mW                     75.0 mW
===========================  ============  ============  ============

Equivalence of the new netlist to the RTL passed (run a1, exit 0), and the
bench passed on the new RTL with the same cycle figures.

Of the 257 further hold cells, 223 lie between the lane register's inverted
output and the lanes' sample registers. That link lost its inverter, and the
lanes' clock gates clock the sample registers later than the beam-select
gate clocks the lane register.
