=================================
Sorrel-BPE Integration Notes
=================================

1 Design
========

Sorrel-BPE (block ``sorrel_bpe``) is placed four times in one row of the SoC,
between the beamformer on the west and the uplink receiver on the east. The
copies abut without a channel. Each copy passes the 32-beam stream east
2 cycles later, estimates the DMRS port powers of its own eight beams, and
merges its four strongest beams per port into the report word that travels
east. The receiver takes the stream and the report from the east copy.

A chip may instead abut eight copies of the derivative ``sorrel_bpe_b4``,
each serving four beams. Section 12 gives its row, timing, abutment and
hand-off, and compares the two rows.

Function, formats and timing are given in the Sorrel-BPE Specification, and
the ports and registers in the Sorrel-BPE Interface Specification. Figures
that come from a layout run are collected in tables whose lead sentence names
the run.

2 Row
=====

2.1 Copies and settings
-----------------------

The copies are numbered from west to east. The west copy is the head. Lane l
of a copy takes beam 8 x BEAM_GROUP + l of the stream, so BEAM_GROUP gives
each copy its own eight beams and must rise by one per copy from west to east.
The merge of each copy waits for the words of its west neighbour up to the
timeout T = WEST_TIMEOUT + 16 x BEAM_GROUP after its own list is ready, so the
timeout grows by 16 cycles per copy toward the east. WEST_TIMEOUT is given
the same value in every copy. The table shows the settings that differ between
the copies, with WEST_TIMEOUT at its reset value.

======  ==========  ========  ===========  ===========  ============  =========
Copy    BEAM_GROUP  Beams     CTRL.HEAD    CTRL         WEST_TIMEOUT  T
                                           (0x000)                    (cycles)
======  ==========  ========  ===========  ===========  ============  =========
0       0           0 to 7    1            0x00000003   64            not used
1       1           8 to 15   0            0x00000001   64            80
2       2           16 to 23  0            0x00000001   64            96
3       3           24 to 31  0            0x00000001   64            112
======  ==========  ========  ===========  ===========  ============  =========

Every other setting (SCRAMBLE, CRB_OFFSET, PRB_RANGE, PORT_MASK, DMRS_LAST
and SHIFTS) must be the same in all four copies. They see the same carrier,
and the merge compares powers across copies, which must be on one scale.

The head ignores ``report_in_*``. Its report inputs must still be tied off
with ``report_in_valid`` low.

In a full row any WEST_TIMEOUT works, even 0, because each copy's latest west
word arrives well before its timeout (section 2.2). The value sets how long
the row waits for a copy that sends nothing. The field has 10 bits, so T is at
most 1,023 + 48 cycles.

2.2 Report timing
-----------------

Let L be the cycle in which the slot's last DMRS sample is at the west pins of
the head. The table follows from the testbench figures of run m11 on the
release 1.1 RTL, which the whole sign-off run of release 1.2 (run r23) gave
again (own list ready 95 cycles after the last DMRS sample, a merged word 5
cycles after its west word), and from the Sorrel-BPE Specification, sections
4.2 and 4.3. Port
p runs from 0 to 7, and T is taken with WEST_TIMEOUT 64.

======  ============  ===========  ============  ============  ============
Copy    Last DMRS     Own list     West word p   Own word p    Timeout
        sample        ready (R)    arrives       leaves        (R + T)
======  ============  ===========  ============  ============  ============
0       L             L + 95       ignored       L + 96 + p    not used
1       L + 2         L + 97       L + 96 + p    L + 101 + p   L + 177
2       L + 4         L + 99       L + 101 + p   L + 106 + p   L + 195
3       L + 6         L + 101      L + 106 + p   L + 111 + p   L + 213
======  ============  ===========  ============  ============  ============

The receiver gets the last DMRS sample in cycle L + 8 and the report word of
port p in cycle L + 111 + p. A west word is merged for certain when it arrives
by R + T - 2. The latest west word arrives 6 cycles after R in copy 1, 9 in
copy 2 and 12 in copy 3, so a timeout of at least 8, 11 and 14 cycles is
needed there, which 16 x BEAM_GROUP alone provides.

2.3 Disabled and reset copies
-----------------------------

A copy that is disabled, unconfigured or in reset changes what the copies east
of it and the receiver see. A copy is off when its ENABLE is clear or it is
unconfigured. The table gives each case for one copy. The counters are those
of the Sorrel-BPE Specification, section 8.

======================  ====================================================
Case                    What the row and the receiver see
======================  ====================================================
Copy 1, 2 or 3 off      The copy passes the stream and forwards its west
                        words unmerged within 6 cycles, counted UNMERGED.
                        The receiver gets every list without that copy's
                        beams, at about the usual time.
Head off                The head sends no report words. Copy 1 waits until
                        its timeout, WEST_TIMEOUT + 16 cycles after its own
                        list is ready, and sends its own lists alone,
                        counted TIMEOUT. The receiver gets every list
                        without beams 0 to 7, later by about that timeout.
Compute reset           The copy ignores its west inputs and holds
                        ``stream_out_side[0]`` (valid) and
                        ``report_out_valid`` low. The other stream bits
                        pass. The copies east of it and the receiver see no
                        valid samples and no report words while it lasts. A
                        DMRS symbol that it cuts is counted SHORT in those
                        copies and voids its slot there.
After compute reset     The copy forwards west words unmerged until it has
                        taken its held set at a slot start and ended the
                        jump-ahead. Without HELD it waits for APPLY.
Fabric reset            Stream and report are unaffected, and the copy runs
                        on its applied set. Its registers return to their
                        reset values and HELD is cleared, so every setting
                        must be written again before the next APPLY. A
                        compute reset before that APPLY leaves the copy
                        unconfigured.
======================  ====================================================

Because the stream runs through every copy, a compute reset of any copy
interrupts the stream at the receiver. A single copy should therefore be reset
only while the stream carries no samples that the receiver needs.

3 Abutment
==========

3.1 Outline
-----------

The die is 187.7 x 236.3 um, exactly 187.704 x 236.250 um. The outline is
frozen, so the figures below do not change between layout runs. Its
derivation is given in the Sorrel-BPE Specification, section 11.1. The table
gives the figures that placement in the row needs.

=======================  ====================================================
Figure                   Value
=======================  ====================================================
Die                      187.704 x 236.250 um, 44,345.1 um\ :sup:`2`
Core                     185.544 x 231.930 um, inset 1.080 um from the west
                         and east edges and 2.160 um from the south and north
Copy pitch in the row    187.704 um, the row 750.816 x 236.250 um
Orientation              R0 (north up) for every copy
Abstract class           BLOCK
=======================  ====================================================

Every copy must stand in R0. A mirrored copy would turn its edges or move its
pins off the heights of its neighbour's twins.

3.2 Pins
--------

Each east pin has the name of its west twin with ``_out_`` for ``_in_`` and
sits at the same height and on the same layer. When two copies abut, each east
pin shape of the west copy meets the twin shape of the east copy at the shared
edge, so the nets join without routing and no channel is needed. The table
gives the pins as the pin script places them in the frozen outline.

=========  ===============================  ==========  ===================
Edge       Ports                            Layers      Pins
=========  ===============================  ==========  ===================
West       ``stream_in_*``,                 M4, M6      1,176, between 90.2
           ``report_in_*``                              and 230.6 um
East       ``stream_out_*``,                M4, M6      1,176, each at the
           ``report_out_*``                             height of its twin
North      Clocks, resets, AHB-Lite, scan   M5, M7      132, between x =
                                                        82.4 and 99.3 um
Supply     VDD, VSS, north to south         M9          18 VDD and 19 VSS
                                                        straps
=========  ===============================  ==========  ===================

The side pins are 0.384 um deep and stand in slots of 0.192 um, one on M4 and
one on M6 in each slot. From north to south they hold the report word (217.7
to 230.6 um), lanes 0 to 3, the sideband (151.7 to 153.0 um) and lanes 4 to 7,
all above the SRAM row.

3.3 Abstract
------------

The LEF covers the whole die with obstructions on M1 to M9 and on the
threshold voltage layers, because every one of them is used inside. The chip
therefore routes nothing across a copy and reaches it only at its pins. The
supply pins are the M9 straps, which run from the south edge to the north
edge and cross neither the west nor the east edge. No supply shape joins two
copies, and the chip's grid must connect to the straps of each copy.

4 Clocks
========

4.1 Clock pins
--------------

``clk`` enters at the north centre and feeds a designed trunk to the west
register column, the centre, the east register column and the SRAM row.
``hclk`` enters just west of it and feeds a small tree near the north centre.
The table gives the north pins of the clocks, the resets and the scan control,
as the pin script places them. Each is 0.384 um deep.

=============  ======  ===========  =========================================
Pin            Layer   x (um)       Neighbours
=============  ======  ===========  =========================================
``clk``        M7      93.712       Alone at the centre
``hclk``       M5      91.404       AHB-Lite pins continue to the west
``hresetn``    M7      91.408
``rst_n``      M5      96.012       Scan pins continue to the east
``scan_en``    M7      96.016
``scan_mode``  M5      96.204
=============  ======  ===========  =========================================

4.2 Insertion delay and skew
----------------------------

All four copies have the same layout and so the same insertion delay. The
chip's tree must deliver ``clk`` to the four ``clk`` pins at the same time,
because the abutted pair was timed with one ideal source for both copies. The
pair's slack across the shared edge is the most skew that the chip's tree may
add between two neighbouring ``clk`` pins. The hold slack bounds an east copy
whose clock arrives late, and the setup slack a west copy whose clock arrives
late. The table gives the figures of run r23. Insertion delay and skew were
measured on the extracted layout with the 5% derate and late arrivals over
every register and SRAM clock pin, and the worst slew over every pin of the
tree. The mean arrival, the distance of the port registers from it and the
slew at the register clock pins are those of the sign-off run, over the
registers only. Functional and shift mode give the same figures.

==============================================  ========  ========  ========  ======
Figure                                          SS        TT        FF        Limit
==============================================  ========  ========  ========  ======
``clk`` insertion, earliest pin (ps)            261.5     192.9     154.6
``clk`` insertion, latest pin (ps)              330.1     245.1     200.0     350
``clk`` skew (ps)                               68.6      52.2      45.4      80
``clk`` mean arrival (ps)                       283.8     210.8     169.2
``clk`` port registers (2,378), largest         40.9      30.7      24.2      44.4
distance from the mean arrival (ps)
``clk`` worst slew in the tree (ps)             51.2      47.5      47.2      60
``hclk`` insertion, earliest pin (ps)           85.0      61.7      48.2
``hclk`` insertion, latest pin (ps)             87.4      64.6      51.5      350
``hclk`` skew (ps)                              2.4       2.9       3.3       80
``hclk`` mean arrival (ps)                      78.3      57.5      45.7
``hclk`` worst slew in the tree (ps)            32.6      24.4      20.7      60
Slew at the register clock pins (ps)                      30.9                60
Pair edge hold slack (ps)                                           +80.24
Pair edge setup slack (ps)                      +390.80
==============================================  ========  ========  ========  ======

The west port registers (``u_stream_pipe.west_*``) sit on a clock branch of
their own and are clocked early on purpose. Their early arrival is part of
the ``clk`` skew.

``hclk`` is asynchronous to ``clk`` and crosses only through synchronizers, so
the four ``hclk`` pins need no matching beyond the AHB-Lite budgets.

5 Resets
========

5.1 Lengths and order
---------------------

Every register resets synchronously, so both clocks must run while a reset is
asserted. The table gives each reset's minimum length, which the Sorrel-BPE
Specification, sections 9.2 and 9.3, derives from the synchronizer depths and
the configuration handshake.

===========  ==========================  ===============================
Reset        Assertion and release       Minimum length
===========  ==========================  ===============================
``rst_n``    Asynchronous, through two   16 ``clk`` cycles and 4
             synchronizer flops in       ``hclk`` cycles
             ``clk``
``hresetn``  Synchronous to ``hclk``,    2 ``hclk`` cycles
             timed like the AHB-Lite
             inputs
===========  ==========================  ===============================

Once both have acted after power-up, the two resets may assert and release in
any order. At power-up the following order brings a copy into operation:

1. Start ``clk`` and ``hclk``.
2. Assert ``rst_n`` and ``hresetn``, each for at least its minimum length.
   ``hresetn`` must be sampled low by ``hclk`` before ``rst_n`` rises, or a
   request left from power-up can reach the compute side (Sorrel-BPE
   Specification, section 9.4).
3. Release both. ``hresetn`` may rise before or after ``rst_n``.
4. Write the settings of section 2.1, then write APPLY. APPLY is answered
   with ERROR while PENDING reads 1, so read PENDING first, or repeat APPLY
   after an ERROR.
5. The copy takes the set at the first slot start at which it sees the
   request (Sorrel-BPE Interface Specification, section 5.2) and sets
   STATUS.READY when the jump-ahead ends, at most 3,110 ``clk`` cycles later.

5.2 Reset of one domain
-----------------------

Either reset can be asserted alone. The table gives what the ports show when
only that reset is asserted. Let a be the first cycle in which ``rst_n`` is
sampled low and m the first in which it is sampled high again. The
cycle-exact behaviour is given in the Sorrel-BPE Interface Specification,
section 7.

===========  =============================  ================================
Reset        Stream and report ports        AHB-Lite ports
===========  =============================  ================================
``rst_n``    Inputs in cycles a + 1 to m    Unaffected. STATUS.COMPUTE_RESET
             are ignored.                   reads 1 from 2 to 3 ``hclk``
             ``stream_out_side[0]`` and     cycles after the synchronized
             ``report_out_valid`` are low   reset asserts.
             in cycles a + 3 to m + 2.
             Every other stream bit
             passes.
``hresetn``  Unaffected. The compute side   A transfer whose address phase
             keeps its applied set.         ends while ``hresetn`` is low is
                                            ignored. ``ahb_readyout`` is
                                            high and ``ahb_resp`` low. A
                                            write in its data phase is lost.
===========  =============================  ================================

6 AHB-Lite
==========

Each copy is an AHB-Lite subordinate with its own ``ahb_sel``. It decodes
``ahb_addr[11:0]``, so its registers lie at offsets 0x000 to 0x03C of a 4 KB
window whose base the chip's decoder sets. ``ahb_ready`` is the bus's ready
signal, and ``ahb_readyout`` goes to the bus's response multiplexer. The
outputs come from registers. The table gives the behaviour that the bus sees.

==========================  ================================================
Item                        Behaviour
==========================  ================================================
Register map                Offsets 0x000 to 0x03C, given in the Sorrel-BPE
                            Interface Specification, section 4
Unmapped offsets            0x02C and 0x040 to 0xFFF, answered with ERROR
Access                      32-bit words only, with ``ahb_addr[1:0]`` = 0.
                            Other sizes are answered with ERROR.
Wait states                 None. A transfer answered OKAY has
                            ``ahb_readyout`` high in its data phase.
Error response              Two cycles, first ``ahb_readyout`` low with
                            ``ahb_resp`` high, then both high. The transfer
                            changes nothing.
Other ERROR cases           APPLY while PENDING is 1, APPLY with an illegal
                            set
Back-to-back transfers      One per cycle
Unused inputs               ``ahb_burst``, ``ahb_prot``, ``ahb_mastlock``,
                            ``ahb_trans[0]``
Identity                    ID (0x03C) reads 0x5B9E0908
==========================  ================================================

7 Scan
======

The block has full scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, on the north edge east of ``clk``. Shift sets ``scan_en``
and ``scan_mode`` to 1 and runs both clocks at 100 MHz. In functional mode
both are 0. ``scan_mode`` holds the SRAMs idle and bypasses the reset
synchronizer, so ``rst_n`` drives the compute reset directly. A chain may
invert between flops, because every flop has an inverted output only, and the
test patterns must follow the netlist's chain order. The synchronizer flops
stay off the chains. Only functional and shift modes are constrained. The
table gives the chains of the handed-off layout r24e1, the BEAM_GROUP range
ECO of release 1.6 on r24, whose new register lengthens chain 15 by one flop
(Sorrel-BPE Specification, section 15.4), and its shift timing from the
whole sign-off run of r24e1. A shift simulation of the netlist passed through
every chain at 100 MHz.

================================  ===========================================
Figure                            Value
================================  ===========================================
Chains 0 to 14, ``clk``           916 flops each, 915 in chains 0, 3, 6, 9 and
                                  12
Chain 15, ``hclk``                303 flops (302 before the ECO)
Flops on the chains               14,038
Longest load                      916 shift cycles, 9.16 us at 100 MHz
Shift setup slack, SS             +196.0 ps
Shift hold slack, FF              +9.0 ps
Chain ends from the scan pins     Up to 230 um (run r22)
================================  ===========================================

8 Power
=======

The supply pins are the M9 straps, 1.6 um wide, with VSS and VDD alternating
every 5 um across the die. The static IR drop of the block may be at most 3%
of 0.7 V, or 21 mV, on each rail, measured from these pins. That is the
block's own share, and the chip's drop up to the pins comes on top of it. The
table gives the figures of run r23, with 2 mW in each SRAM. The current is
the power divided by 0.7 V. Each SRAM is clocked only on its own accesses, so
the SRAMs take 20.6 mW of the block's power, 18 mW of it the 2 mW each, and
the SRAM clock pins 1.3 mW (27.3 mW in release 1.1).

===================================  =======================================
Figure                               Value
===================================  =======================================
Supply straps                        18 VDD, 19 VSS
Power, workload at TT                47.92 mW, estimate (74.87 mW in
                                     release 1.1, run r22)
Current at 0.7 V                     68.5 mA
Four copies                          192 mW, 274 mA
Static IR drop, VDD                  0.60% (4.19 mV) of the 3% share,
                                     estimate
Static IR drop, VSS                  0.72% (5.02 mV) of the 3% share,
                                     estimate
===================================  =======================================

The drop was computed with an ideal supply at every M9 pin shape of the block
(54 of VDD and 57 of VSS), so the chip's grid should reach every strap.

9 Port budgets
==============

Every port delay counts from the mean clock arrival at the block's registers,
not from the clock pin. The constraints take as their reference the register
clock pin whose arrival lies nearest the mean at every corner. The mean at SS
is given in section 4.2. On an abutted edge the 444 ps on each side together
take one ``clk`` period, so the beamformer must drive the head's west inputs
and the receiver must take the east copy's outputs within the same budgets.
The table gives the budgets of the constraints, in ps.

================================  ======  =====  ===========  ===========  ======
Ports                             Mode    Clock  Input max /  Output max   Load
                                                 min          / min        (fF)
================================  ======  =====  ===========  ===========  ======
``stream_*``, ``report_*``        func    clk    444 / 0      444 / 0      4
``ahb_*``, ``hresetn``            func    hclk   1,375 / 0    1,375 / 0    10
``scan_*[0]`` to ``scan_*[14]``   func    clk    444.4 / 0    444.4 / 0    10
``scan_*[15]``                    func    hclk   1,250 / 0    1,250 / 0    10
``rst_n``                         func    clk    444.4 / 0,
                                                 888.8 from
                                                 the pin, no
                                                 hold
Every port                        shift   both   5,000 / 0    5,000 / 0    10
================================  ======  =====  ===========  ===========  ======

Every input is driven by a BUFx4_ASAP7_75t_L in the constraints, and the
timing models leave the driver out. The stream and report outputs are timed
into 4 fF, so the receiver's inputs and wires at the east copy should stay
within that load.

10 Hand-off
===========

10.1 Views
----------

``make handoff`` collects the views of the routed block and the reports of
its checks. From release 1.8 the handed-off layouts are r26 of
``sorrel_bpe``, b4_8 of ``sorrel_bpe_b4`` and g3 of the speed grade (section
13), laid out from the RTL with the fixes of that release. Their pins and
outlines equal those of release 1.7's r25, b4_7 and g2. Release 1.6 handed off
the ECO layouts r24e1 and b4_6e1, whose MANIFESTs name the ECO, its spare
patch and the base layout. The table gives each file and the corner it
holds.

=========================  ==============  ==================================
View                       Corner          Content
=========================  ==============  ==================================
GDS                        none            Routed layout with the kit's cell
                                           layouts. The SRAMs stay empty
                                           black boxes, because the kit has
                                           no SRAM layout.
LEF                        none            Abstract with pins and
                                           obstructions (section 3)
Netlist                    none            Routed netlist with scan chains,
                                           clock tree and hold cells
SPEF                       one set for     Extracted with the kit's rules
                           every corner
Liberty                    SS, TT, FF      Timing models of the routed block,
                                           each with the typical SRAM view
Constraints, func          SS, TT, FF      One file per corner, with the
                                           port delays resolved
Constraints, shift         SS, TT, FF      One file per corner, with the
                                           port delays resolved
Constraint check report    SS, TT, FF      Hand-off constraints against those
                                           of the block, port by port
Abutted pair report        SS, FF          Edge slack and worst edge paths of
                                           two copies
Model check report         SS, TT, FF      Models against the flat block
MANIFEST                   none            Checksum and size of every file
=========================  ==============  ==================================

The port delays of the block's constraints count from a register clock pin
that is chosen on the routed block, and that pin differs between SS, TT and
FF. The hand-off therefore holds the func and shift constraints once per
corner, as the timer writes them with the delays resolved, and they source
no helper. They name that clock pin as their reference, so they must be
read with the netlist and do not apply to the Liberty views. The constraint
check times the routed block with each hand-off file and with the block's
own constraints. It fails on a line that is not plain SDC and where the
slack at any port differs by more than 1 ps.

The target runs the constraint check, the model check and the abutted pair,
and copies nothing until all three pass. It writes the MANIFEST last, so a
hand-off folder without one is incomplete.

SS is 0.63 V at 100 C and TT is 0.7 V. The models hold the functional mode
only. Their setup and hold arcs include the block's derates, 5% on cells and
wires and 10% on the SRAMs. Their clock-to-output arcs carry no derate and
take that of the chip. They hold no clock uncertainty, which the chip adds
once. ``rst_n`` is asynchronous, and no Liberty arc can hold its bound of one
``clk`` period from the pin, so the chip's constraints must keep that bound.

10.2 Model check and abutted pair
---------------------------------

The model check (``scripts/check_models.py``) times, at each corner, the flat
routed netlist with its SPEF and a wrapper around one instance of the model.
Both are timed alike, with the clocks propagated from their ports, the
functional case analysis, zero port delays, the functional loads, the
block's derates and no uncertainty. For every port it compares the setup and
hold needs of an input and the earliest and latest times of an output. It
fails on a difference above 10 ps, a missing arc or port, or a stream or
report port without a path. The clocks, ``rst_n``, ``scan_en`` and
``scan_mode`` are left out.

The abutted pair (``scripts/check_pair.py``) joins two instances, each east
output of the west copy driving the twin input of the east copy, so that the
driver also sees the receiving port wire. Both copies share ``clk`` and
``hclk`` from one ideal source, with propagated clocks, the functional case
analysis, the functional uncertainties (27 ps setup, 8 ps hold) and derates.
It reads the pin sides from the LEF and fails on any signal that runs from
the east copy into the west copy. It reports the worst slack through each of
the 1,176 edge pins, setup at SS and hold at FF, once with the models and
once flat with both netlists and the block's SPEF.

The table gives the results of run r23 with the sign-off timing of the block.
The model check compared 4,926 arcs at each corner. In the pair 1,176 signals
cross the shared edge from west to east, and none from east to west.

======================================  ==========================  =========
Check                                   Result                      Limit
======================================  ==========================  =========
Model less block, SS / TT / FF          0.53 / 0.35 / 0.33 ps       10 ps
Pair setup at SS, models / flat         +390.80 / +391.32 ps        >= 0
Pair hold at FF, models / flat          +80.24 / +80.19 ps          >= 0
Hand-off constraints against the        0.000 ps in all six files   1 ps
block's own, largest difference
Block setup, func, SS / TT / FF         +29.4 / +172.4 / +226.6 ps  >= 0
Block hold, func, SS / TT / FF          +25.3 / +15.9 / +8.6 ps     >= 0
======================================  ==========================  =========

The worst hold path of the block, at FF, is a scan link into the store's
holding registers (+8.6 ps). The SRAM inputs have at least +10.5 ps of hold
at FF, at an address pin of SRAM 4. Their hold requirement comes from the
typical-only SRAM view, so that slack is an estimate.

11 Estimates and open items
===========================

Some figures rest on estimates:

- The SRAM has a typical timing and power view only. Every path through an
  SRAM is timed with it at every corner, with twice the cell derate.
- Power takes 2 mW in each SRAM and its activity from a simulation without
  cell delays, so glitch power is left out.
- The IR drop is static, with ideal supplies at the M9 pins.
- One set of extraction rules serves every corner.

The following items are open:

- The cell count is above the planned 50,000 as placed, though the
  synthesized netlist is below it (Sorrel-BPE Specification, section 12.4).
  It is listed as pending under ``placed_cells``.
- The port registers' clock is 40.9 ps ahead of the mean arrival at SS in
  run r23, within the 44.4 ps that the port budgets allow, with 3.5 ps to
  spare.
- The sign-off DRC deck runs on 92 of the die's 456 windows in each run. Four
  further seeds were run on r23 and passed, but the windows that the five
  draws share are not known. Markers of 16 rules that stock blocks also break
  were not judged. The kit has no antenna rules, and LVS traced the metal to
  the cell pins without extracting devices.
- Equivalence was checked in functional mode only, and it treats an x of the
  RTL as free. The chains are checked by a shift simulation of the netlist.
- The narrowing logic of the store and of the power unit repeats in shape.
  Each unit has its own copy of the round and saturate function, at its own
  widths.

12 Derivative ``sorrel_bpe_b4``
===============================

12.1 Row of eight
-----------------

The derivative ``sorrel_bpe_b4`` is the same design with four beams per copy
(Sorrel-BPE Specification, section 13). A chip abuts eight copies in one row,
where it would abut four copies of ``sorrel_bpe``. Each copy passes the
32-beam stream east 2 cycles later and merges its list into the report word
as a copy of ``sorrel_bpe`` does. Lane l of a copy takes beam
4 x BEAM_GROUP + l, so BEAM_GROUP rises from 0 at the west copy to 7 at the
east copy. The timeout grows by 16 cycles per copy, as in section 2.1, and
reaches T = WEST_TIMEOUT + 112 in the east copy. The table shows the settings
that differ between the copies, with WEST_TIMEOUT at its reset value.

======  ==========  ========  ===========  ===========  ============  =========
Copy    BEAM_GROUP  Beams     CTRL.HEAD    CTRL         WEST_TIMEOUT  T
                                           (0x000)                    (cycles)
======  ==========  ========  ===========  ===========  ============  =========
0       0           0 to 3    1            0x00000003   64            not used
1       1           4 to 7    0            0x00000001   64            80
2       2           8 to 11   0            0x00000001   64            96
3       3           12 to 15  0            0x00000001   64            112
4       4           16 to 19  0            0x00000001   64            128
5       5           20 to 23  0            0x00000001   64            144
6       6           24 to 27  0            0x00000001   64            160
7       7           28 to 31  0            0x00000001   64            176
======  ==========  ========  ===========  ===========  ============  =========

Every other setting must be the same in all eight copies, and the head's
report inputs must be tied off, as in section 2.1. WEST_TIMEOUT has 10 bits,
so T is at most 1,023 + 112 cycles in the east copy. Each copy's ID register
reads 0x5B9E0504, which tells a driver the beams per copy and the legal
groups.

12.2 Report timing
------------------

Let L be the cycle in which the slot's last DMRS sample is at the west pins of
the head. The table follows from the Sorrel-BPE Specification, sections 4.3
and 6, with the own list ready 59 cycles after the last DMRS sample and a
merged word 5 cycles after its west word. The derivative's testbench measured
these two figures as 59 and 5 cycles in the whole sign-off run on layout
b4_5. Port p runs from 0 to 7, and
T is taken with WEST_TIMEOUT 64.

======  ============  ===========  ============  ============  ============
Copy    Last DMRS     Own list     West word p   Own word p    Timeout
        sample        ready (R)    arrives       leaves        (R + T)
======  ============  ===========  ============  ============  ============
0       L             L + 59       ignored       L + 60 + p    not used
1       L + 2         L + 61       L + 60 + p    L + 65 + p    L + 141
2       L + 4         L + 63       L + 65 + p    L + 70 + p    L + 159
3       L + 6         L + 65       L + 70 + p    L + 75 + p    L + 177
4       L + 8         L + 67       L + 75 + p    L + 80 + p    L + 195
5       L + 10        L + 69       L + 80 + p    L + 85 + p    L + 213
6       L + 12        L + 71       L + 85 + p    L + 90 + p    L + 231
7       L + 14        L + 73       L + 90 + p    L + 95 + p    L + 249
======  ============  ===========  ============  ============  ============

The receiver gets the last DMRS sample in cycle L + 16 and the report word of
port p in cycle L + 95 + p. The latest west word of copy k arrives 3 + 3k
cycles after its R, which is 24 cycles in copy 7. A west word is merged for
certain when it arrives by R + T - 2, so copy 7 needs a timeout of at least
26 cycles, and the 112 cycles of 16 x BEAM_GROUP alone provide it. As in a
row of four, any WEST_TIMEOUT works in a full row.

The cases of section 2.3 apply to every copy of the row, with copies 1 to 7
in place of copies 1 to 3. When the head is off, copy 1 times out
WEST_TIMEOUT + 16 cycles after its own list is ready, and the receiver gets
every list without beams 0 to 3. A compute reset of any of the eight copies
interrupts the stream at the receiver.

12.3 Abutment
-------------

A copy of the derivative abuts as a copy of ``sorrel_bpe`` does (section 3).
Every copy stands in R0, each east pin has the name, height and layer of its
west twin, and the LEF covers the whole die with obstructions on M1 to M9.
The stream and report pins run over the whole height of the west and east
edges, beside the SRAM row too, so the beamformer must reach the head's west
pins and the receiver the east copy's east pins down to the south end of the
edge. The table gives the figures of the frozen outline and of the pin
script.

=======================  ====================================================
Figure                   Value
=======================  ====================================================
Die                      147.150 x 185.760 um, 27,334.6 um\ :sup:`2`
Core                     144.990 x 181.440 um, inset as in ``sorrel_bpe``
Copy pitch in the row    147.150 um, the row 1,177.200 x 185.760 um
Orientation              R0 (north up) for every copy
Abstract class           BLOCK
West and east pins       1,176 each, on M4 and M6, between 11.9 and
                         173.4 um, east pins at the heights of their twins
North pins               132, on M5 and M7, between x = 62.2 and 79.1 um
Supply                   14 VDD and 15 VSS straps, on M9, north to south
=======================  ====================================================

12.4 Hand-off
-------------

``make BLOCK=sorrel_bpe_b4 handoff`` collects the views and reports of
section 10 for the derivative in ``build/sorrel_bpe_b4/handoff``, each file
named after ``sorrel_bpe_b4`` in place of ``sorrel_bpe``. The views are the
GDS, the LEF, the routed netlist, the SPEF, the Liberty models at SS, TT and
FF, and the func and shift constraints at each corner. The reports are the
model check, the abutted pair of two derivative copies with its worst paths,
and the constraint check, and a MANIFEST is written last. The target copies
nothing until the three checks pass. The table gives their results on the
derivative's routed layout b4_5 (``make BLOCK=sorrel_bpe_b4 handoff``) beside those
of run r23.

======================================  ==========================  ======================================
Check                                   ``sorrel_bpe``, r23         ``sorrel_bpe_b4``
======================================  ==========================  ======================================
Model less block, SS / TT / FF          0.53 / 0.35 / 0.33 ps       0.53 / 0.37 / 0.35 ps
Pair setup at SS, models / flat         +390.80 / +391.32 ps        +392.07 / +392.53 ps
Pair hold at FF, models / flat          +80.24 / +80.19 ps          +62.35 / +62.28 ps
Hand-off constraints against the        0.000 ps in all six files   0.000 ps in all six files
block's own, largest difference
======================================  ==========================  ======================================

The limits are those of section 10.2, which are 10 ps for the models, 1 ps
for the constraints and a slack of at least zero across the shared edge.

12.5 Two rows compared
----------------------

The table compares a row of four ``sorrel_bpe`` with a row of eight
``sorrel_bpe_b4``. The figures of ``sorrel_bpe`` come from the sign-off run
on layout r23 and its testbench figures. The plan of the derivative comes
from the Sorrel-BPE Specification, section 13, and its measured figures from
the derivative's frozen outline and its whole sign-off run on layout b4_5
(eight times the figures of one copy, and the report timing of section 12.2
with the list-ready and merge cycles that its testbench measured).

=============================  ==================  ==================  ==========================================
Figure                         Four                Eight               Eight ``sorrel_bpe_b4``,
                               ``sorrel_bpe``      ``sorrel_bpe_b4``   measured
                               (r23)               (plan)
=============================  ==================  ==================  ==========================================
Row length                     750.8 um            about 1,225 um      1,177.2 um
Row height                     236.3 um            about 193.1 um      185.8 um
Row area                       177,380             about 236,600       218,677 um\ :sup:`2`
                               um\ :sup:`2`        um\ :sup:`2`
SRAMs                          36                  40                  40
Standard cells, placed         232,776             about 368,000       398,864
Power, workload at TT          191.7 mW            about 261 mW        274.2 mW
Stream, head west pins to      8 cycles            16 cycles           16 cycles
receiver
Report word of port p at the   L + 111 + p         L + 95 + p          L + 95 + p
receiver
Timeout of the east copy       WEST_TIMEOUT + 48   WEST_TIMEOUT + 112  WEST_TIMEOUT + 112
=============================  ==================  ==================  ==========================================

Measured, the row of eight is 57% longer, has 23% more area, 71% more placed
cells and draws 43% more power on the workload than the row of four, against
63%, 33% and 36% on the plan. The outline came out smaller than planned, while
the placed cells and the power came out higher. The stream pipe, the port
and repair buffers of the 1,040-bit stream, the power unit and the other
shared units do not shrink with the beams, and the row holds eight of them
instead of four. The report reaches the receiver 16 cycles sooner after the
last DMRS sample at the head, because the own list is ready 36 cycles sooner
and the four added copies add 20 cycles of merge. The stream reaches the
receiver 8 cycles later, which the receiver must allow for.

13 Speed Grade ``sorrel_bpe_1g25``
==================================

13.1 Row of four at 1.25 GHz
----------------------------

The speed grade drops into the place of ``sorrel_bpe`` for an SoC bin whose
compute clock runs at 1.25 GHz (Sorrel-BPE Specification, section 16). Its
macro name, outline, pins, ports, registers and ID value are those of
``sorrel_bpe``, and so is every cycle count at the ports but the own list,
which is ready two cycles later (Sorrel-BPE Specification, section 16.4). The
chip's netlist, the abutment of section 3 and the register programming
therefore stay as they are. Every copy of a row runs on one ``clk``, so a row
holds four speed grades or four ``sorrel_bpe``, never a mix. ``clk`` runs at
800 ps, and ``hclk``, scan shift and the AHB-Lite budgets do not change. Each
side of an abutted edge keeps half the period, 400 ps, and the chip must bound
``rst_n`` to one period, 800 ps, from its pin.

The own list is ready 97 cycles after the last DMRS sample instead of 95,
because the lanes and the power unit have one stage more. The merge and the
stream keep their cycle counts. With the table of section 2.2 shifted by two
cycles from copy 0 on, the receiver gets the report word of port p in cycle
L + 113 + p. The timeouts of the copies move with R and keep their margins.
The reset lengths of section 5.1 hold: 16 ``clk`` cycles (12.8 ns) and 4
``hclk`` cycles.

13.2 Views never mixed
----------------------

The speed grade's views carry the macro name ``sorrel_bpe``, the same cell
name in Liberty and the same module name in the netlist as those of
``sorrel_bpe``, and they are timed at 800 ps. A library set must therefore
hold the views of one grade. ``make BLOCK=sorrel_bpe_1g25 handoff`` writes
them to ``build/sorrel_bpe_1g25/handoff``, with each file named after the
grade (``sorrel_bpe_1g25.lef``, ``sorrel_bpe_1g25_ss.lib`` and so on), and the
MANIFEST names the grade, its clk period and the level that shares its macro
name. The MANIFEST of ``sorrel_bpe`` names the speed grade in the same way.

The hand-off holds the views and reports of section 10 at 800 ps: the model
check and the abutted pair of two speed-grade copies with 400 ps budgets, the
constraint check, and the drop-in report. The drop-in check
(``scripts/check_lef_dropin.py``) compares the speed grade's LEF with that of
``sorrel_bpe`` (size, every pin's direction, use, layers and shapes, and the
supply pins) and fails on any difference. Its bad-input test moves one east
pin by a track and must see the check fail.

13.3 Two rows compared
----------------------

The table compares a row of four ``sorrel_bpe`` at 1.125 GHz with a row of
four speed grades at 1.25 GHz, each as four times the figures of one copy
from the whole sign-off runs of layouts r26 and g3 and their testbench
figures.

=============================  ==========================  ==========================
Figure                         Four ``sorrel_bpe``, r26    Four speed grades, g3
=============================  ==========================  ==========================
``clk``                        888.8 ps                    800 ps
Row length, height             750.8 um, 236.3 um          750.8 um, 236.3 um
SRAMs                          36                          36
Standard cells, placed         240,224                     247,608
Registers, synthesized         56,200                      63,916
Power, workload at TT          191.6 mW                    219.5 mW
Energy of one workload run     13.49 uJ                    13.93 uJ
Stream, head west pins to      8 cycles, 7.1 ns            8 cycles, 6.4 ns
receiver
Report word of port p at the   L + 111 + p cycles,         L + 113 + p cycles,
receiver                       98.7 + 0.89 p ns            90.4 + 0.80 p ns
=============================  ==========================  ==========================

The row of speed grades draws 15% more power and holds 3% more placed cells
and 14% more registers. Its report reaches the receiver 8.3 ns sooner after
the last DMRS sample, although it takes two cycles more, and the stream 0.7
ns sooner. Of the 7.0 mW more of one copy, 4.4 mW are sequential and 1.8 mW
the clock tree, from the faster clock and the 1,929 added flops, while the
SRAMs' figure stays at 20.6 and 20.8 mW. One workload run
takes 3.2% more energy, because the same work ends 10% sooner.
