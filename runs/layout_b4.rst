.. ============================================================================
.. layout_b4.rst : outline, floorplan and layout of sorrel_bpe_b4
.. ============================================================================

==============================================
Layout of the Derivative sorrel_bpe_b4
==============================================

1 Outline
=========

The outline of ``sorrel_bpe_b4`` was derived from its synthesized netlist
(41,551 cells, 11,103 registers) as that of ``sorrel_bpe`` was. Its cells and
five SRAMs take 13,660 um\ :sup:`2` by their LEF sizes, 6,638 um\ :sup:`2`
of cells and 7,022 um\ :sup:`2` of SRAM, so the core needs 13,660 / 0.52 =
26,270 um\ :sup:`2`. With the height 1.25 times the width this is 144.97 um
wide, rounded up to 2,685 sites of 0.054 um. The height, 26,270 / 144.990 =
181.18 um, is rounded up to 672 rows of 0.270 um. The margins are those of
``sorrel_bpe``. The table gives the frozen figures, which the derivative's
settings file holds.

=======================  ===================================================
Figure                   Value
=======================  ===================================================
Cells and SRAMs          13,660 um\ :sup:`2`, synthesized
Starting utilization     52% (51.93% of the rounded core)
Core                     144.990 x 181.440 um (2,685 sites by 672 rows),
                         26,307 um\ :sup:`2`, height 1.251 times the width
Margins                  1.080 um in x, 2.160 um in y
Die                      147.150 x 185.760 um, 27,334.6 um\ :sup:`2`
SRAM row                 5 banks and 3 channels of 7.000 um, 104.6 um wide,
                         84 um high, starting 20.196 um from the west edge
Columns beside the row   20.196 um west, 20.194 um east
Side pins                588 slots of 0.192 um over the whole edge, 62% of
                         it, with 9.765 um around each of the six groups
=======================  ===================================================

The plan expected about 151 x 189 um from 7,800 um\ :sup:`2` of cells,
which would have left columns of about 23 um. The netlist's cells came out
smaller, so the columns are 20.2 um. That still holds the 8 um register
column and its halo at each end of the row.

2 Floorplan
===========

The banks stand as in ``sorrel_bpe`` (pairs in MY and R0, the last bank
alone in R0), but with channels of exactly 7 um and the row centred. The
stream and report pins fill the whole west and east edges in the order of
``sorrel_bpe`` (report word, lanes 0 and 1, sideband, lanes 2 and 3), and
every east pin has the height and layer of its west twin. The register
columns run down beside the row. The north edge is unchanged. The floorplan
check takes the derivative's settings and passes on the placed layout. On
``tests/cases/check_floorplan_b4_bad.def`` it reports each of the eleven
faults that ``make BLOCK=sorrel_bpe_b4 test_check_floorplan`` looks for, and
passes the buffer that stands in the west column beside the row.

The wires of the pins beside the row cross the SRAMs on M6. The floorplan
check reads this from the routed DEF.

.. code-block:: text

   check_floorplan: M6 over the SRAM row: 1614 nets on 1312 of 1313 tracks, 80323 um, 58.5% of the track length

3 Layout Tries
==============

Every try ran the whole flow at eight threads in a scratch folder. The
placement was the same in all of them, since only the clock stage changed.
Global routing had no overflow in any try. The table gives the project's
clock tree check at SS on the routed layout, and the stream pipe's port
register farthest from the mean arrival of all ``clk`` registers, read from
that check's arrivals at SS.

=====  ===============================  =========  ======  ======  ==============
Try    Clock tree                       Insertion  Skew    Slew    Port registers
                                        (ps)       (ps)    (ps)    (ps)
=====  ===============================  =========  ======  ======  ==============
b4_1   Regions of ``sorrel_bpe``        327.9      64.4    50.8    -36.6 west
b4_2   Column regions on the trunk      332.1      63.2    56.0    -24.9 west,
                                                                   +15.6 east
b4_3   Spines to the west ports and     338.4      64.9    59.8    -42.7 west
       the east column
b4_4   b4_3 and each clock gate at      324.8      74.9    56.2    -49.1 west
       its registers
b4_5   Gates at their registers,        325.5      67.1    47.0    -18.5 west,
       spine to the east column only                               -25.3 east
=====  ===============================  =========  ======  ======  ==============

In b4_1 the free registers of the east column beside the row fell into the
band region above the row, whose buffer then stood in that column, about 120
um from the band's west end. b4_2 gave each column beside the row a region
of its own on the trunk. The tree builder then stretched the trunk to reach
the east column, and every branch came about 8 ps later. b4_3 fed the west
port registers and the east column by spines of their own, a root buffer
beside the trunk's and a repeater at most every 60 um. These branches then
arrived first, but the latest branch was the store's read gate at 340 ps
before the balance, because the placer had left that gate at the foot of the
east column while its 128 registers wrap round the row. b4_4 moved each
clock gate to the centre of its registers before the trunk is built, and the
read gate's branch came 14 ps earlier. On the routed wires the west port
registers then came 72 ps before the latest branch against the 50 ps aimed
for, because the placement estimate priced the long spine wires about 28 ps
too slow and the balance left them unpadded. They came 49.1 ps before the
mean, beyond the 44.4 ps bound, and the skew rose to 74.9 ps. b4_5 kept the
gates at their registers and the spine to the east column, and put the west
port registers back on the trunk. It is the final layout.

4 Results
=========

``make BLOCK=sorrel_bpe_b4 layout`` rebuilt b4_5 in
``build/sorrel_bpe_b4/layout``, and its ``final.def``, ``final.gds``,
``final.v`` and ``final.spef`` equal those of b4_5 byte for byte. The flow's
figures come from its logs, with SS for setup and FF for hold in one
session. The sign-off figures come from ``signoff run
signoff/sorrel_bpe_b4.toml --only slack,electrical,clocks`` on that layout,
and the clock figures from ``make BLOCK=sorrel_bpe_b4 check-clock-tree``.

=========================================  ==============================
Figure                                     Value
=========================================  ==============================
Cells, synthesized / placed / final        41,551 / 47,635 / 49,858
Design area and utilization, placed        15,092 um\ :sup:`2`, 57%
Design area and utilization, final         15,385 um\ :sup:`2`, 58%
SLVT cells, final                          3,155 (6.3%)
Overflow at global route / after repair    0 / 0
Setup at placement, SS (flow)              +44.5 ps
Setup / hold after the tree (flow)         +23.3 / +10.0 ps
Setup / hold at global route, unrepaired   +17.8 / -23.4 ps
Setup / hold at global route, repaired     +23.1 / +9.7 ps
Setup / hold, final (flow)                 +21.2 / +10.0 ps
Setup, func, SS / TT / FF (sign-off)       +26.7 / +184.2 / +234.3 ps
Hold, func, SS / TT / FF (sign-off)        +26.6 / +16.2 / +9.6 ps
Setup at SS / hold at FF, shift            +207.4 / +9.6 ps
Clock insertion, SS / TT / FF              325.5 / 241.7 / 194.4 ps
Clock skew, SS / TT / FF                   67.1 / 51.0 / 42.4 ps
Clock-pin slew, SS / TT / FF               47.0 / 37.9 / 36.4 ps
Port registers from mean, SS / TT / FF     41.6 / 30.3 / 23.7 ps
Router violations                          0
=========================================  ==============================

The port register figures are the sign-off's for ``clk`` in func. The one at
SS is set by ``u_core.u_store.holding[136]``, the first flop of scan chain
2, which is timed from ``scan_in[2]``. Its clock gate is balanced 50 ps
ahead of the latest branch for the hold of the lane sums, so it arrives 41.6
ps before the mean at SS, within the 44.4 ps limit by 2.8 ps. Layout r23 of
``sorrel_bpe`` has the same case (40.9 ps, chain 2 starting on
``holding[443]``). The stream pipe's own port registers lie within 25.3 ps
of the mean by the project's reading.

The early sign-off run on the placed DEF (``--early
build/sorrel_bpe_b4/layout/2_place.def``) passed lock, placement (taps, by all
47,635 cells), exceptions, constrained and sdc, with 48,234 timed endpoints,
and gave SIGNOFF PARTIAL, its best verdict.

The port paths were read at placement and at global routing before repair.
At global routing the worst input path had +172.0 ps of setup at SS and
+3.8 ps of hold at FF, and the worst output path +156.7 ps and +9.2 ps.

5 Not Checked
=============

The routed layout needed no ECO round, since the sign-off slack check passed.
When this record was written, the whole sign-off run, the abutted pair of two
derivative copies, the models, the SRAM input hold and the block's other own
checks had not been run on b4_5. All of them were run later on the same
layout and passed, as runs/signoff_b4.rst records (whole sign-off run
full_b4_5 with SIGNOFF PASS, own checks, models and the abutted pair). The
SRAM view is typical only, so paths through the SRAMs are estimates. The port register figures of section 3 are the project's own
reading of the clock tree check's arrivals, not the sign-off command's.
