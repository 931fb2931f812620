===================================
Sorrel-BPE Interface Specification
===================================

1 Overview
==========

The block ``sorrel_bpe`` has three groups of ports. The stream and report
ports lie on the west and east edges and belong to ``clk``. Every east port
repeats its west twin, so that copies of the block abut in a row. The clocks,
resets, the AHB-Lite subordinate and the scan ports lie on the north edge. The
AHB-Lite ports belong to ``hclk``. Function, number formats and the minimum
reset lengths are given in the Sorrel-BPE Specification.

The derivative ``sorrel_bpe_b4`` has the same ports, registers and behaviour
with 4 beams per instance instead of 8. Where a value or a range depends on
the beams per instance (``BEAMS``), this specification gives it for both
blocks.

Cycles are counted at the pins of their clock. An input in cycle n is the
value that the clock edge ending cycle n samples.

2 Ports
=======

2.1 Port list
-------------

The table lists every port.

=====================  =====  ===  =====  =====  ==================================
Port                   Width  Dir  Edge   Clock  Description
=====================  =====  ===  =====  =====  ==================================
``stream_in_iq``       1024   in   west   clk    Samples of beams 0 to 31
``stream_in_side``     16     in   west   clk    Sideband (section 2.2)
``report_in_valid``    1      in   west   clk    West report word present
``report_in_port``     3      in   west   clk    Port of the west word
``report_in_slot``     8      in   west   clk    Slot of the west word
``report_in_list``     124    in   west   clk    List of the west word
``stream_out_iq``      1024   out  east   clk    ``stream_in_iq`` 2 cycles later
``stream_out_side``    16     out  east   clk    ``stream_in_side`` 2 cycles later
``report_out_valid``   1      out  east   clk    Report word present
``report_out_port``    3      out  east   clk    Port of the report word
``report_out_slot``    8      out  east   clk    Slot of the report word
``report_out_list``    124    out  east   clk    List of the report word
``clk``                1      in   north         Compute clock
``rst_n``              1      in   north  async  Compute reset, asserted low
``hclk``               1      in   north         Fabric clock
``hresetn``            1      in   north  hclk   Fabric reset, asserted low
``ahb_sel``            1      in   north  hclk   Subordinate select
``ahb_addr``           12     in   north  hclk   Byte address
``ahb_trans``          2      in   north  hclk   Transfer type
``ahb_write``          1      in   north  hclk   Write
``ahb_size``           3      in   north  hclk   Transfer size
``ahb_burst``          3      in   north  hclk   Not used
``ahb_prot``           4      in   north  hclk   Not used
``ahb_mastlock``       1      in   north  hclk   Not used
``ahb_ready``          1      in   north  hclk   Bus ready
``ahb_wdata``          32     in   north  hclk   Write data
``ahb_rdata``          32     out  north  hclk   Read data
``ahb_readyout``       1      out  north  hclk   Transfer done
``ahb_resp``           1      out  north  hclk   Response, 1 for ERROR
``scan_en``            1      in   north         Scan shift enable
``scan_mode``          1      in   north         Scan mode
``scan_in``            16     in   north         Chain inputs
``scan_out``           16     out  north         Chain outputs
=====================  =====  ===  =====  =====  ==================================

``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in shift.
``scan_out`` is low and ``scan_in`` unread until the chains are stitched in
layout.

2.2 Stream format
-----------------

Beam b occupies bits 32b + 31 to 32b of ``stream_in_iq``, with Q in the upper
16 bits and I in the lower 16 bits, both two's complement. The sideband fields
are given in the table.

=====  =========  ==========================================================
Bits   Field      Description
=====  =========  ==========================================================
0      valid      The cycle carries a sample
1      DMRS       The symbol carries DMRS, read on its first sample
5:2    symbol     Symbol number in the slot
13:6   slot       Slot number
15:14  reserved   Passed east, otherwise ignored
=====  =========  ==========================================================

The DMRS flag of a symbol's later samples does not change the result, so a
source may set it on the first sample alone or on every sample. Each stream bit appears at
the east pins 2 cycles after it is at the west pins. Only ``stream_out_side[0]`` is changed, by a compute reset
(section 7.1).

2.3 Report format
-----------------

A report word is present in each cycle in which ``report_*_valid`` is high,
and the port, slot and list are defined only then. The list holds four 31-bit
entries, strongest first. The table gives the layout of the list.

=====================  ================================================
Bits                   Content
=====================  ================================================
31i + 30 to 31i        Entry i (0 to 3), entry 0 strongest
30:26 of an entry      Global beam index
25:0 of an entry       Power
=====================  ================================================

Each slot sends eight words, for ports 0 to 7 in order. The timing of the
report output is given in the Sorrel-BPE Specification, sections 4.2 and 6.

3 AHB-Lite transfers
====================

A transfer is taken when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are
high at an ``hclk`` edge at which ``hresetn`` is high. That edge ends its
address phase. IDLE and BUSY transfers, and cycles without ``ahb_sel``, are
answered OKAY and change nothing. Every access is a word access.

A transfer answered OKAY has no wait states. In its data phase
``ahb_readyout`` is high and ``ahb_resp`` low, and a read's data are on
``ahb_rdata``. A write takes effect at the edge that ends its data phase. The
outputs come from registers, and no input reaches an output in the same cycle.

A transfer that matches a row of the table is answered with ERROR. The
response takes two cycles, the first with ``ahb_readyout`` low and
``ahb_resp`` high, the second with both high. A transfer answered with ERROR
changes nothing. The address phase of the next transfer ends with the second
cycle of the response.

=============================================================================
Condition for ERROR
=============================================================================
Address not in the register map (section 4)
``ahb_addr[1:0]`` not zero
``ahb_size`` not 3'b010 (32 bits)
Write to APPLY while PENDING is 1
Write to APPLY with an illegal set (section 5.1)
=============================================================================

Back-to-back transfers are taken one per cycle. A read whose address phase
falls in the data phase of a write to the same register returns the written
value. APPLY and its legality check use the register values including a write
in its data phase in the same cycle, so a setting written directly before
APPLY is applied. Writes to read-only registers and to unused bits are
ignored with OKAY, and unused bits read as zero.

4 Registers
===========

The registers lie in ``hclk`` and are reset by ``hresetn``. The settings
(access RW) are staged, and none of them reaches the compute side until
APPLY. The table lists every field.

=======  ==============  =====  ==============  ======  =======  ==============================
Address  Register        Bits   Field           Access  Reset    Description
=======  ==============  =====  ==============  ======  =======  ==============================
0x000    CTRL            0      ENABLE          RW      0        Estimation on
                         1      HEAD            RW      0        West end of the row
0x004    APPLY           31:0   (write)         W       none     Any write applies the
                                                                 settings
                         0      PENDING         R       0        As in STATUS
                         1      HELD            R       0        As in STATUS
0x008    STATUS          0      READY           R       0        Applied set valid and
                                                                 jump-ahead done
                         1      PENDING         R       0        Request or acknowledge in
                                                                 flight (section 5.2)
                         2      HELD            R       0        Holding set applied since the
                                                                 fabric reset
                         3      COMPUTE_RESET   R       live     Compute side in reset
                         15:8   LIST_SLOT       R       0        Slot of the latest own list
                         16     LIST_SEEN       R       0        An own list was ready since
                                                                 the compute reset
0x00C    BEAM_GROUP      3:0    BEAM_GROUP      RW      0        Beam group of the instance,
                                                                 legal range in section 5.1
0x010    SCRAMBLE        15:0   N_ID            RW      0        Scrambling identity
                         16     N_SCID          RW      0        Scrambling identity select
0x014    CRB_OFFSET      11:0   CRB_OFFSET      RW      0        CRB of the carrier's PRB 0
0x018    PRB_RANGE       8:0    PRB_START       RW      0        First PRB accumulated
                         24:16  PRB_COUNT       RW      273      PRBs accumulated
0x01C    PORT_MASK       7:0    PORT_MASK       RW      0x0F     Scheduled ports
0x020    DMRS_LAST       3:0    DMRS_LAST       RW      3        Symbol of the slot's last
                                                                 DMRS symbol
0x024    SHIFTS          2:0    DESPREAD_SHIFT  RW      4        Despreader narrowing
                         6:4    CODE_SHIFT      RW      5        Code narrowing
                         11:8   REPORT_SHIFT    RW      8        Report narrowing
0x028    WEST_TIMEOUT    9:0    WEST_TIMEOUT    RW      64       Base timeout in clk cycles
0x030    ERRORS0         7:0    SHORT           R       0        Event count
                         15:8   EXTRA           R       0        Event count
                         23:16  UNPAIRED        R       0        Event count
                         31:24  SKIPPED         R       0        Event count
0x034    ERRORS1         7:0    CUT             R       0        Event count
                         15:8   MASK_REJECT     R       0        Event count
0x038    REPORT_ERRORS   7:0    UNMERGED        R       0        Event count
                         15:8   TIMEOUT         R       0        Event count
                         23:16  DUPLICATE       R       0        Event count
                         31:24  LATE            R       0        Event count
0x03C    ID              7:0    BEAMS           R       8 or 4   Beams per instance
                         15:8   SRAMS           R       9 or 5   SRAMs per instance
                         31:16  MAGIC           R       0x5B9E   Block identity
=======  ==============  =====  ==============  ======  =======  ==============================

The events are defined in the Sorrel-BPE Specification, section 8. The reset
words of the settings are 0x00000000, except PRB_RANGE (0x01110000),
PORT_MASK (0x0000000F), DMRS_LAST (0x00000003), SHIFTS (0x00000854) and
WEST_TIMEOUT (0x00000040). COMPUTE_RESET follows the synchronized compute
reset, from ``clk`` edge a + 1 to edge m + 1 of section 7.1 (the pin in
``scan_mode``), 2 to 3 ``hclk`` cycles late.

No field changes its width with ``BEAMS``. The table gives the values and
ranges that depend on it. Lane l of an instance takes beam
BEAMS x BEAM_GROUP + l of ``stream_in_iq``, and that is also the global beam
index that its entries carry in the report words (section 2.3).

=============================  =====================  =====================
Item                           ``sorrel_bpe``         ``sorrel_bpe_b4``
=============================  =====================  =====================
ID.BEAMS                       8                      4
ID.SRAMS                       9                      5
ID word                        0x5B9E0908             0x5B9E0504
BEAM_GROUP, legal values       0 to 3                 0 to 7
BEAM_GROUP, refused by APPLY   4 to 15                8 to 15
Beam of lane l                 8 x BEAM_GROUP + l     4 x BEAM_GROUP + l
Lanes                          0 to 7                 0 to 3
Timeout T, largest             1,023 + 48 cycles      1,023 + 112 cycles
=============================  =====================  =====================

5 Configuration
===============

5.1 Legal sets
--------------

APPLY is answered with ERROR, and the set is not applied, when any condition
in the table holds.

========================================  =======================================
Condition                                 Reason
========================================  =======================================
More than seven bits set in PORT_MASK     The noise estimate needs an unused code
PRB_COUNT = 0                             Empty range
PRB_START + PRB_COUNT > 273               Range beyond the carrier
CRB_OFFSET > 2,199                        Beyond the jump-ahead bound
(BEAM_GROUP + 1) x BEAMS > 32             Beams beyond the stream
========================================  =======================================

The last condition allows BEAM_GROUP up to 32 / BEAMS - 1. It refuses 4 to 15
in ``sorrel_bpe`` and 8 to 15 in ``sorrel_bpe_b4``. BEAM_GROUP is a 4-bit
field, and bits 31:4 of a write are ignored as in every other field. A write
of 16 or more therefore keeps its value modulo 16: a write of 16 reads back 0,
and APPLY takes group 0. Firmware that derives the group from a beam number
must itself refuse a group of 16 or more (beams from 64 up at 4 beams, from
128 up at 8 beams).

The field takes part in the data-phase view of section 3 like every other
setting, so an APPLY or a read directly behind the write sees all four bits.
The fabric reset clears it. The compute reset leaves it unchanged.

5.1.1 Earlier releases
^^^^^^^^^^^^^^^^^^^^^^

The 4-bit BEAM_GROUP of section 5.1 is the function of every block from
release 1.7 on, ``sorrel_bpe``, ``sorrel_bpe_b4`` and the speed grade
``sorrel_bpe_1g25`` alike, whose RTL holds all four bits. Release 1.6 added
bit 3 by a metal-only ECO on the base layers of release 1.5 (Sorrel-BPE
Specification, section 15), with the same function at the ports.

The RTL of the base layers that releases 1.0 to 1.5 hand off holds bits 2:0
only. There a write keeps bits 2:0, bit 3 reads 0, and APPLY takes the value
modulo 8 with OKAY: a write of 8 to 11 is taken as groups 0 to 3 in
``sorrel_bpe``, and a write of 8 to 15 as groups 0 to 7 in
``sorrel_bpe_b4``.

5.2 Handshake
-------------

The holding set copies every RW field but bit 3 of BEAM_GROUP, which is 0 in
every set that APPLY takes, and has no reset. HELD and the request
``req`` lie in ``hclk`` and are reset by ``hresetn``. The acknowledge ``ack``
lies in ``clk`` and is reset by the compute reset. Each side sees the other's
signal through a two-stage synchronizer (``req_sync``, ``ack_sync``). PENDING
is ``req`` OR ``ack_sync``. The table gives the steps of one transfer.

====  ======  ==================================================================
Step  Clock   Action
====  ======  ==================================================================
1     hclk    APPLY with PENDING 0 and a legal set copies the settings into
              the holding set and sets HELD and ``req``
2     clk     At a slot start with ``req_sync`` 1 and ``ack`` 0 the compute
              side takes the holding set and sets ``ack``
3     hclk    With ``req`` 1 and ``ack_sync`` 1, ``req`` is cleared
4     clk     With ``req_sync`` 0, ``ack`` is cleared
5     hclk    With ``ack_sync`` 0, PENDING reads 0
====  ======  ==================================================================

Between steps 1 and 5 the holding set does not change. The compute side takes
the set at the first slot start at which it sees ``req_sync``, and then
checks it as the Sorrel-BPE Specification, section 7.1, describes. Without a
slot start PENDING stays 1.

After a compute reset, when COMPUTE_RESET falls with HELD 1 and ``req`` 0, the
fabric side sets ``req`` again, and the held set is taken at the first slot
start at which the compute side sees the request. With HELD 0 the compute
side stays unconfigured until the next APPLY.

6 Status and counters
=====================

READY, LIST_SLOT, LIST_SEEN and the event counters live in ``clk`` and reach
``hclk`` through a status mirror. Every 32 ``clk`` cycles the compute side
loads a snapshot and flips a toggle. When the fabric side sees the
synchronized toggle change, it copies the snapshot. A read therefore returns
one whole snapshot, taken at most 40 ``clk`` cycles plus 3 ``hclk`` cycles
before the read's address phase. PENDING, HELD and COMPUTE_RESET are fabric
side signals and are current.

The counters are 8 bits wide and stop at 255. Reading does not clear them,
and only a compute reset does.

7 Resets at the ports
=====================

7.1 Compute reset
-----------------

Let a be the first cycle in which ``rst_n`` is sampled low and m the first
cycle in which it is sampled high again. The synchronizer adds one cycle at
either end when ``rst_n`` changes within its sampling window. The table gives
what the ports show.

===============================  ============================================
Port                             Behaviour
===============================  ============================================
``stream_in_*``,                 An input in cycle e is taken when ``rst_n``
``report_in_*``                  was high in cycle e - 1. Inputs in cycles
                                 a + 1 to m are ignored, and the input in
                                 cycle m + 1 is the first that is taken.
``stream_out_side[0]``,          Low in cycles a + 3 to m + 2
``report_out_valid``
Other stream outputs             Pass unchanged throughout
Other report outputs             Undefined while ``report_out_valid`` is low
AHB-Lite ports                   Unaffected. COMPUTE_RESET reads 1.
===============================  ============================================

With ``scan_mode`` high the synchronizer is bypassed and the reset follows the
pin, so ``stream_out_side[0]`` and ``report_out_valid`` are low in cycles a + 1
to m instead.

After the reset the first valid sample starts a symbol and a slot, the
compute side is unconfigured, and the counters read zero once the first new
snapshot has arrived.

7.2 Fabric reset
----------------

``hresetn`` is sampled by ``hclk`` like the AHB-Lite inputs. The table gives
what the ports show.

===============================  ============================================
Port                             Behaviour
===============================  ============================================
AHB-Lite inputs                  A transfer whose address phase ends at an
                                 edge with ``hresetn`` low is ignored. The
                                 first edge with ``hresetn`` high takes a
                                 transfer normally.
``ahb_readyout``, ``ahb_resp``   High and low, from the first edge with
                                 ``hresetn`` low
Write in its data phase          Lost if its data phase ends at an edge with
                                 ``hresetn`` low
Stream and report ports          Unaffected
===============================  ============================================

After a fabric reset every register reads its reset value, except that the
status fields read zero until the next snapshot, which restores the compute
side's values, and that PENDING may read 1 until the compute side has dropped
its acknowledge.

7.3 Power-up
------------

Both resets must be asserted at power-up. ``hresetn`` must be sampled low by
``hclk`` before ``rst_n`` rises, so that no request from before the resets
reaches the compute side (Sorrel-BPE Specification, section 9.4).

8 Requests that meet
====================

The tables give the outcome wherever two requests can meet on one address or
resource. Where the order is free, both outcomes are correct.

8.1 Register file and configuration
-----------------------------------

The table covers the AHB-Lite side and the configuration crossing.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
Write to a setting while PENDING is 1          OKAY. The register changes, the holding set does
                                               not, and the value is applied by the next APPLY.
APPLY while PENDING is 1                       ERROR. Nothing changes.
Write to a setting, then APPLY in the next     APPLY checks and applies the written value.
cycle
Write, then read of the same register in the   The read returns the written value.
next cycle
Read of STATUS or APPLY after an accepted      PENDING and HELD read 1.
APPLY
APPLY answered with ERROR, then a transfer     The transfer's address phase ends with the second
                                               ERROR cycle and is taken normally.
APPLY during a compute reset                   OKAY when PENDING is 0. For up to 3 ``hclk``
                                               cycles after the reset clears ``ack``, PENDING can
                                               still read 1 and APPLY gets ERROR. An accepted set
                                               is taken at the first slot start at which the
                                               compute side sees the request (section 5.2).
APPLY in the cycle in which the fabric side    One request. The new set is taken once.
re-requests the held set
Slot start in the cycle in which ``req_sync``  The set is taken at that slot start or at the next.
rises                                          The order is free.
Fabric reset between steps 1 and 3             The request is withdrawn and HELD cleared. The
                                               compute side has taken the whole set or takes none
                                               of it, and the order is free. It keeps its applied
                                               set.
Fabric reset after step 3                      PENDING can read 1 until ``ack_sync`` falls, and
                                               APPLY gets ERROR until then.
Compute reset between steps 2 and 5            ``ack`` is cleared. The held set is requested again
                                               (or still is) and taken once at the first slot
                                               start at which the compute side sees the request
                                               (section 5.2).
Both resets together                           Everything is cleared except the holding set.
                                               HELD is 0, so the compute side stays unconfigured
                                               until APPLY.
Compute reset and the status mirror            The fabric copy keeps the last snapshot until the
                                               first snapshot of the cleared state. No read mixes
                                               two snapshots. The first snapshot of the cleared state can arrive
                                               while the reset is still asserted, and arrives at
                                               most 40 ``clk`` cycles plus 3 ``hclk`` cycles after
                                               it ends.
Fabric reset and the status mirror             The fabric copy reads zero until the next snapshot,
                                               which shows the uncleared counters.
=============================================  ===================================================

8.2 Data path and report chain
------------------------------

The table covers the SRAMs and the west report words. R and T are the own list
ready cycle and the timeout of the Sorrel-BPE Specification, sections 4.2 and
6.5.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
SRAM write and read                            They never meet. One serializer sends at most one
                                               access per cycle, writes on a first symbol and reads
                                               on a second.
West word at the pins up to the cycle of the    Its slot has no own list yet. It leaves unchanged
slot's last DMRS sample                        and is counted UNMERGED.
West word after that sample and before R - 1   Buffered and merged, or left unmerged and counted
                                               UNMERGED. The order is free.
West word from R - 1 to R + T - 2              Merged within the bound of the Sorrel-BPE
                                               Specification, section 6.3.
West word from R + T - 1 on                    Merged when it is at the west pins at least 5
                                               cycles before its port's word leaves at the east
                                               pins, and otherwise dropped as LATE, with the
                                               port's own list sent alone and counted TIMEOUT.
Second word of the same port and slot          Dropped and counted DUPLICATE.
West word of a slot with no own list           Leaves unchanged within 6 cycles and is counted
                                               UNMERGED. This includes a void slot, ENABLE clear,
                                               an unconfigured compute side and the slot of a
                                               compute reset.
Unmerged word and merged word due together     Both leave, one per cycle. The order is free. The
                                               word that leaves second may leave one cycle after
                                               its bound for each word of the other kind that
                                               leaves before it.
West words with HEAD set                       Ignored and not counted.
=============================================  ===================================================
