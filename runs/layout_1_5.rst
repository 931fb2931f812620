.. ============================================================================
.. layout_1_5.rst : layouts r24 and b4_6 with spare islands
.. ============================================================================

============================================
Layouts r24 and b4_6 With Spare Islands
============================================

1 Changes
=========

Both blocks were laid out again from the netlists of release 1.4, in their
frozen outlines with the SRAM places and pins of r23 and b4_5, with spare
islands in their base layers (``runs/spares_1_5.rst``). The synthesis stamps
of both blocks were unchanged, and the netlists in use have the checksums of
release 1.4 (``552836...`` and ``5278f2...``). Four changes to the flow took
back the margins that releases 1.2 and 1.4 had left.

- Chain ends. The stitcher swaps the first or last flop of a chain that
  falls behind the store's holding gate for the nearest flop of another gate
  from inside a chain. Four ends moved in ``sorrel_bpe`` and two in the
  derivative, each onto a lane's comb-sum register.
- Hold margin of the stream and report inputs. These paths are padded to
  5 ps instead of 10 ps. On them, the global-route estimate and the
  extraction read hold within 4.4 ps of the sign-off in b4_5.
- Output port buffers. The hold repair may no longer size an output port
  buffer or pad its pin net. In trial b4 l2 it had turned 113 of them into
  delay cells, whose slew at the pin was 331 ps against 320 ps in shift at
  SS, and the sign-off's electrical check failed.
- Clock. The slew aim of the tree's sizing went from 50 to 44 ps in
  ``sorrel_bpe``, whose clock pins routed to 51.2 ps in r23. The derivative
  keeps 50 ps (47.0 ps routed in b4_5). Its port registers, which run the
  whole edge height, form two clock regions by height.

2 Tries
=======

Every try ran the whole flow in a scratch folder (``build/lN`` and
``build/sorrel_bpe_b4/lN``), at four threads for ``sorrel_bpe`` and eight
for the derivative. Global routing had no overflow in any of them. The
table gives the hold cells on input-port paths (``make hold-cells``), the
place of the port registers' clock branch among the branches at SS before
the balance (how far ahead of the latest branch it came, from the clock
stage's log) and what decided the next try.

=====  ===========  ======================================  ===========  =========  ==========================================
Try    Block        Change                                  Input-port   Port       Outcome
                                                            hold cells   branch
=====  ===========  ======================================  ===========  =========  ==========================================
l1     both         Islands on a 22 um grid, outer columns  440 (836     20.6 ps    Spare flop clocks were left open (the
                    inside the register columns; chain      in all)                 island script skipped CLOCK pins); port
                    ends; slew aim 44 ps                    (sorrel)                registers 19.3 ps from their mean at SS
l2     both         l1 and the 5 ps input margin            not counted  --         b4: 113 output port buffers sized to
                                                                                    delay cells, electrical check failed
l3     both         Spare flop clocks tied; 15 um pitch     --           --         Stopped before routing for l4
                    beside the derivative's SRAM row
l4     sorrel       l3 and the output port buffers held     12 (426)     33.4 ps    Clock 312.8 / 53.5 / 49.0 ps at SS
l4     b4           as sorrel                               1,180        0 ps       The port branch was the latest of all,
                                                            (1,499)                 29 ps later than in b4_5
l5     sorrel       One island inside each register         14 (700)     38.7 ps    Final layout r24
                    column, grid just outside them
l5     b4           as sorrel; slew aim 50 ps               1,092        22.5 ps    Port subtree 112 ps deep over the edge
                                                            (1,674)                 height; inputs met hold by under 5 ps
l6     b4           Port registers in two clock regions     17 (564)     40 to      Final layout b4_6
                    by height                                            54 ps
=====  ===========  ======================================  ===========  =========  ==========================================

In l4 the register columns of the derivative held a column of islands all
along them, which the port registers must share. Their clock branch then
came last of all branches, 29 ps later than in b4_5, and the input paths
needed 1,143 hold cells at the clock stage. l5 kept one island in each
register column and moved the grid just outside them. The port branch came
22.5 ps ahead of the latest branch again, about as in b4_5 (31 ps), but its
1,176 registers span the whole edge height, and the tree under their trunk
buffer took 112 ps. The stream and report inputs then met hold by under
5 ps without cells, and the route stage padded 1,081 of them. In l6 the port
registers form two regions, below and above the middle of the edge, each
with a trunk buffer at its centre. Their trees took 84 to 88 ps, the branch
came 40 to 54 ps ahead of the latest, and 17 input-port hold cells were
left, against 14 in r23 and 531 in b4_5.

3 Why the Derivative's Inputs Took Hold Cells in b4_5
=====================================================

The flow and the sign-off read the input-port hold paths of b4_5 alike. On
the 517 west paths that got cells, the route stage's estimate differed from
the sign-off by -0.4 ps at the median (-3.85 ps at the tenth percentile,
+1.32 ps at the ninetieth), and the final extraction by +1.7 to +4.4 ps.
Neither the reference register of the port budgets, nor reading the
constraints twice, nor two corners in one session, nor uncertainty, driver
or hold time made a difference over 0.5 ps. The cells came from the flow's
10 ps margin. Without them these paths had 4 to 12 ps of hold slack at FF,
because the port registers were clocked only 5.1 ps ahead of the mean
arrival at FF (20.2 ps in r23). Their branch arrived 31 ps ahead of the
latest branch instead of the 50 ps that the balance aims at, and the balance
can only add delay, so it gave them none. The cause was the depth of the
port registers' own tree over the whole edge height, which the two regions
of l6 removed, and the margin, which the 5 ps port margin narrowed to the
measured difference.

4 Placement and Global Route
============================

Each final layout was read at placement and at global route before its
detailed routing, from the stage logs. The place stage reports the worst
setup slack at SS on placement estimates and the worst input and output
paths, and the route stage reports both before and after the repair on the
global-route estimate. Global routing left no edge over its real tracks in
either block. Some edges exceeded the capacity that the layer adjustments
leave, by 516 tracks over 497 edges in r24 and 589 over 535 in b4_6 (r23:
564 over 543, b4_5: 513 over 462).

=============================================  ==================  ==================
Figure (ps)                                    r24                 b4_6
=============================================  ==================  ==================
Setup at placement, SS                         +41.7               +32.5
Input paths at placement, setup SS / hold FF   +321.1 / +3.7       +304.0 / +3.7
Output paths at placement, setup / hold        +201.8 / +40.0      +195.0 / +39.9
Global route, before repair, setup / hold      +13.0 / -14.4       -5.9 / -18.1
Input paths at global route, setup / hold      +142.8 / +18.1      +162.0 / +9.5
Output paths at global route, setup / hold     +151.5 / +30.0      +140.3 / +3.1
Global route, after repair, setup / hold       +18.9 / +10.0       +30.1 / +10.0
=============================================  ==================  ==================

5 Results
=========

The floorplan stage gave the ``1_floorplan.def`` of r23 and b4_5 byte for
byte, and the final DEFs of r24 and b4_6 hold the SRAM places and the PINS
section of r23 and b4_5 unchanged. ``make check_floorplan`` passes on both
blocks.

``make layout`` and ``make BLOCK=sorrel_bpe_b4 layout`` rebuilt l5 and l6 in
``build/layout`` and ``build/sorrel_bpe_b4/layout``, and their ``final.def``,
``final.gds``, ``final.v`` and ``final.spef`` equal those of the tries byte
for byte. They are layouts r24 and b4_6. The clock figures come from ``make
check-clock-tree`` (late arrivals with the derates, func), the port register
figures from the sign-off's clocks check, and the rest from the whole
sign-off runs (``runs/signoff_1_5.rst``).

=============================================  ========================  ========================
Figure                                         r24                       b4_6
=============================================  ========================  ========================
Placed cells with / without spares             59,574 / 58,374           50,909 / 49,965
Spare islands, cells                           75, 1,200                 59, 944
SLVT share of the cells                        7.7%                      12.9%
Setup / hold, final (flow, SS / FF)            +20.6 / +10.1 ps          +37.9 / +10.1 ps
Setup, func, SS / TT / FF (sign-off)           +22.5 / +169.0 / +225.0   +41.1 / +184.6 / +235.6
                                               ps                        ps
Hold, func, SS / TT / FF (sign-off)            +28.0 / +17.1 / +9.0 ps   +14.0 / +11.7 / +9.6 ps
Setup at SS / hold at FF, shift                +196.0 / +9.0 ps          +224.6 / +5.2 ps
Clock insertion, SS / TT / FF                  328.3 / 244.1 / 196.3 ps  331.9 / 245.3 / 199.2 ps
Clock skew, SS / TT / FF                       56.7 / 44.4 / 37.1 ps     60.2 / 41.3 / 33.1 ps
Clock-pin slew, SS / TT / FF                   44.9 / 37.5 / 35.5 ps     45.1 / 38.1 / 35.7 ps
Port registers from their mean, SS / TT / FF   27.4 / 19.3 / 14.3 ps     32.5 / 22.3 / 15.5 ps
Router violations                              0                         0
=============================================  ========================  ========================

Every clock figure is at least 10 ps inside the project's own limits of 350,
80 and 60 ps, and the port registers at least 10 ps inside the 44.4 ps limit,
at every corner in both blocks. Against release 1.4 the clock skew fell from
68.6 to 56.7 ps in ``sorrel_bpe`` and from 67.1 to 60.2 ps in the derivative.
The share of the slew aim, the islands and the new placement in that was
not separated. The port registers are now set by the
stream pipe's own west registers (``west_iq[408]`` in r24 and ``west_iq[448]``
in b4_6), which the balance keeps ahead of the mean for the port budgets'
hold. The derivative's worst hold, +5.2 ps in shift at FF from ``rst_n``,
is thinner than b4_5's +9.6 ps.

The table gives the hold cells by path class at FF from ``make hold-cells``,
against those of the layouts of release 1.4.

======================  =======  =======  =======  =======
Class                   r23      r24      b4_5     b4_6
======================  =======  =======  =======  =======
Input port              14       14       531      17
Scan, same gate         123      110      152      131
Scan, other gate        41       39       26       32
Functional              303      529      253      244
SRAM                    33       8        26       34
Other                   0        0        5        106
Total                   514      700      993      564
======================  =======  =======  =======  =======

The derivative's input-port cells fell from 531 to 17, as few as r23's 14.
The functional cells of r24 rose from 303 to 529. Their capture clocks lie
18.2 ps after the mean at FF, against 16.3 ps in r23, and the cause was not
looked into further. The "other" class of b4_6, 106 cells, holds cells on
paths that the count could not put in a class of its own, all of them added
at the route stage.

6 Not Checked
=============

l2 and l3 were not taken through the hold-cell count or the sign-off. Each
try ran the whole flow, 12 to 20 minutes, and was judged on its routed
layout as well as on the logs of placement and global route. The share of
the derivative's improvement in l5 that the slew aim gave, apart from the
islands, was not separated. The worst paths at global route were read as
slack figures only, not path by path.
