=========================
Sorrel-BPE Specification
=========================

1 Design
========

Sorrel-BPE (block ``sorrel_bpe``) estimates the received power of the uplink
DMRS ports of each beam of a 100 MHz NR carrier (30 kHz subcarrier spacing,
273 PRBs, 3,276 subcarriers). It is hardened as an ASAP7 macro with nine
256x128 SRAMs, planned at about 50,000 standard cells (section 12.4), and it
runs at 1.125 GHz.

Four identical instances abut in a row between the beamformer (west) and the
uplink receiver (east). Every instance passes the full 32-beam stream east
unchanged. It takes the eight beams of its own beam group, measures the energy
of the eight type 1 double-symbol DMRS codes on each of them over a slot, and
merges its four strongest beams per port into a report that travels east
through the row. The receiver reads the report of the east instance.

The parameter ``BEAMS`` gives the beams per instance, and 4 to 8 is legal.
``sorrel_bpe`` sets it to 8. The derivative block ``sorrel_bpe_b4`` is the
same RTL with ``BEAMS`` = 4, and a chip abuts eight of its instances in a row
instead of four (section 13). The number of SRAMs is ceil(BEAMS x 273 / 256),
which is 9 at 8 beams and 5 at 4 beams. Sections 2 to 12 give the figures of
``sorrel_bpe`` unless they name ``BEAMS``, and section 13 gives those of the
derivative.

The compute clock ``clk`` runs at 1.125 GHz (888.8 ps) and carries the data
path. The fabric clock ``hclk`` runs at 400 MHz, is asynchronous to ``clk`` and
carries the AHB-Lite register file. Ports and registers are specified in the
Sorrel-BPE Interface Specification.

2 Function
==========

2.1 Stream and framing
----------------------

The stream carries one subcarrier of all 32 beams per cycle, with a sideband
that gives the valid bit, the DMRS flag, the symbol number and the slot number.
It has no backpressure. A sample is a cycle in which the valid bit is set.

A symbol starts at the first valid sample whose slot or symbol number differs
from that of the previous valid sample. A slot starts at the first valid sample
whose slot number differs. The first valid sample after a compute reset starts
both. The DMRS flag of a symbol is taken from its first sample. The subcarrier
index k counts the valid samples since the symbol start, from 0 to 3,275, and
valid may be low between samples. A symbol that carries the DMRS flag is a DMRS
symbol.

DMRS symbols are paired. A DMRS symbol that arrives while no pair is open opens
a pair and is its first symbol. The next DMRS symbol of the same slot is the
second symbol and closes the pair. A symbol without DMRS, or a new slot, that
arrives while a pair is open leaves its first symbol unpaired. Symbol numbers
need not be consecutive.

The own list of a slot is computed after the second symbol whose symbol number
equals DMRS_LAST. The source sends at most seven pairs per slot and no DMRS
symbol after that second symbol. Other streams give no defined list.

2.2 Beam selection
------------------

Lane l (0 to BEAMS - 1) takes beam BEAM_GROUP x BEAMS + l of the stream. This
is also the global beam index that the lane reports. BEAM_GROUP runs from 0
to 32 / BEAMS - 1, that is 0 to 3 at 8 beams and 0 to 7 at 4 beams. At 8
beams each lane selects from four stream beams (l, 8 + l, 16 + l and 24 + l),
and at 4 beams from eight (l, 4 + l, and so on up to 28 + l).

2.3 Sequence generator
----------------------

The DMRS sequence is the QPSK sequence of 3GPP TS 38.211, NR; Physical channels
and modulation, section 6.4.1.1.1.1, built on the Gold sequence c(n) of section
5.2.1 of the same document (N\ :sub:`c` = 1,600). For symbol number l of slot
n\ :sub:`s` the generator is started with

  c\ :sub:`init` = (2\ :sup:`17` (14 n\ :sub:`s` + l + 1)(2 N\ :sub:`ID` + 1) + 2 N\ :sub:`ID` + N\ :sub:`SCID`) mod 2\ :sup:`31`

where n\ :sub:`s` is the slot field and l the symbol field of the sideband, and
N\ :sub:`ID` and N\ :sub:`SCID` come from the SCRAMBLE register. The CDM group
term of the standard is zero for both CDM groups of type 1 and is left out.

The carrier starts CRB_OFFSET resource blocks above point A, so subcarrier k
uses DMRS index m = k div 2 + 6 x CRB_OFFSET and the bits a = 1 - 2c(2m) and
b = 1 - 2c(2m + 1). Before the first of them, 1,600 + 12 x CRB_OFFSET bits of
the sequence are skipped.

Because the generator is linear, its state after the skip is a fixed GF(2)
matrix applied to c\ :sub:`init`. When a configuration is taken, a jump-ahead
engine computes that matrix for the new CRB_OFFSET, nine steps per cycle, so
it takes ceil(1,600 / 9) = 178 cycles at CRB_OFFSET 0 and ceil(27,988 / 9) =
3,110 cycles at the largest legal value, 2,199. At each symbol start the lanes' initial state
is then one AND-XOR product of the matrix with the upper 14 bits of
c\ :sub:`init`, plus a constant for its lower 17 bits, which do not change
within a configuration.

2.4 Descrambler and despreader
------------------------------

Each lane descrambles its sample x = I + jQ into

  y = (aI + bQ) + j(aQ - bI)

which is x times the conjugate of the DMRS value, scaled by the square root of
two. Subcarrier k has comb d = k mod 2 and code position k' = (k div 2) mod 2.
Over the three pairs of subcarriers of one comb in PRB p = k div 12 the
despreader forms

  D(d, f) = sum of y(k' = 0) + w\ :sub:`f` y(k' = 1),  w\ :sub:`0` = +1, w\ :sub:`1` = -1

which gives four complex values per beam and PRB. At the end of the PRB they
are narrowed to 16 bits by DESPREAD_SHIFT. On the first symbol of a pair they
are written to the SRAMs, one 128-bit word per beam and PRB. On the second
symbol they are passed to the power unit with the word read back from the
first.

2.5 Power unit
--------------

For each of the four values the power unit forms S1 + S2 (t = 0) and S1 - S2
(t = 1), where S1 is the stored value and S2 the value of the second symbol.
The eight results are narrowed to 12 bits by CODE_SHIFT, and sixteen squarers
give the energy E = I\ :sup:`2` + Q\ :sup:`2` of each code. Code (t, d, f)
belongs to port p = 4t + 2d + f, as in table 6.4.1.1.3-1 of TS 38.211. The
unit handles one beam per cycle.

2.6 Accumulation
----------------

Each beam has eight port sums and one noise sum, held in flops. For the PRBs
PRB_START to PRB_START + PRB_COUNT - 1 of every pair of the slot, each port sum
adds the energy of its code, and the noise sum adds the energies of the codes
whose bit in PORT_MASK is clear. At most seven ports may be set in PORT_MASK.
The first PRB in range of the first pair of a slot loads the sums instead of
adding to them, so no clear cycle is needed.

Valid bits travel with the data through the lanes, the store, the power unit
and the accumulators. They, and not the symbol edges, enable each stage, so the
last PRB of a symbol is complete even when the next symbol has started. A
beam's sums are updated at most once in 12 cycles, so the read-add-write takes
several stages without a bypass.

2.7 Slot end
------------

The slot end starts after the last accumulator write of the second symbol whose
number equals DMRS_LAST. A flag that travels with that symbol's data marks the
write. For each beam, with n unused codes (1 to 8), the mean noise per code is

  mean = floor((2 x noise + n) / (2n))

which is the noise sum divided by n and rounded half up. Each port sum then
becomes max(0, port sum - mean), narrowed to 26 bits by REPORT_SHIFT. The codes
that PORT_MASK leaves unused report power 0. One divider, shared by the
beams, computes the means in turn at five quotient bits per cycle, one beam
ahead of the debias, which takes one beam and port per cycle.

2.8 Ranking
-----------

For each port the ranker keeps the four strongest beams of the instance. Beams
are ordered by power, highest first, and equal powers by global beam index,
lowest first. Because the beam indices of a row are distinct, the order is
total and every merge is exact. The four entries of each of the eight ports
form the own list of the slot. The ranker takes one beam per cycle and works
on all eight ports in parallel. At 4 beams every beam of the instance enters
the list of every port, in rank order.

3 Number formats
================

Every narrowing computes

  out = saturate((x + 2\ :sup:`s-1`) >>> s)

with an arithmetic shift by s, no rounding term when s = 0, and saturation to
the signed range of the output, or to 0 to 2\ :sup:`26` - 1 for the report.
The result is bit-exact to the model. The table lists the formats along the
data path with their narrowing points.

====================  ===========  ===========  ==============  =============
Value                 Width        Kind         Shift register  Reset shift
====================  ===========  ===========  ==============  =============
Sample I and Q        16           signed
Descrambled y         18           signed
Despread D            20 to 16     signed       DESPREAD_SHIFT  4
Cover S1 +/- S2       17 to 12     signed       CODE_SHIFT      5
Energy E              24           unsigned
Port sum              34           unsigned
Noise sum             37           unsigned
Report power          34 to 26     unsigned     REPORT_SHIFT    8
====================  ===========  ===========  ==============  =============

The widths follow from the worst cases. aI + bQ reaches +65,536 at
I = Q = -32,768 with a = b = -1, which needs 18 bits, and D sums six such
values (6 x 65,536 < 2\ :sup:`19`). A 12-bit code gives E at most
2 x 2,048\ :sup:`2` = 2\ :sup:`23`. A slot has at most 7 pairs of 273 PRBs,
or 1,911 PRB-pairs, so a port sum stays below 2\ :sup:`23` x 2\ :sup:`11` =
2\ :sup:`34` and a noise sum of up to seven codes below 2\ :sup:`37`. No sum
can overflow. The reset shifts are the smallest that cannot saturate.

4 Pipeline
==========

4.1 Units
---------

The data path is one pipeline in ``clk`` with one subcarrier per cycle. The
table lists its units in stream order.

=================  =====================  ========================================
Unit               Module                 Function
=================  =====================  ========================================
Stream pipe        ``bpe_stream_pipe``    West and east registers of the stream,
                                          west register of the report input
Beam select        ``bpe_beam_select``    Lane inputs from the west register
Control            ``bpe_ctrl``           Framing, pairing, PRB and comb counts,
                                          valid bits, replicated lane controls
Sequence           ``bpe_gold``           Gold sequence and jump-ahead engine
Lane (x BEAMS)     ``bpe_lane``           Descrambler and despreader of one beam
Store              ``bpe_store``          Holding registers, access serializer
                                          and narrowing, SRAMs and their clock
                                          gates, read multiplexer
Power unit         ``bpe_power``          Time-domain cover, squarers
Accumulator        ``bpe_accum``          Port and noise sums per beam
Slot end           ``bpe_slot_end``       Dividers, debias, clamp, narrowing
Ranker             ``bpe_rank``           Top four beams per port
Merge              ``bpe_merge``          West word buffer, merge, timeout,
                                          report output register
Registers          ``bpe_ahb``,           AHB-Lite register file, configuration
                   ``bpe_cfg_cdc``        crossing, event counters, status mirror
=================  =====================  ========================================

4.2 Latency
-----------

Cycles are counted at the pins, and an input in cycle n is the value that the
clk edge ending cycle n samples. The table gives the fixed figures, which the
testbench measures from the ports.

=========================  ==================================================
Figure                     Value
=========================  ==================================================
Stream pass-through        Exactly 2 cycles for every stream bit
DMRS symbol                3,276 cycles, back to back, no gap needed
Own list ready (R)         A fixed number of cycles after the slot's last
                           DMRS sample, the 3,276th of its last DMRS symbol
                           (extra samples do not move R), at most 128,
                           independent of HEAD
Head report word, port p   Cycle R + 1 + p
Merged report word         At most 6 cycles after its west word
                           (section 6.3)
=========================  ==================================================

R cannot be seen at the pins of an instance that is not the head. It is
measured on a head instance as one cycle before its word for port 0.

4.3 Pipeline stages
-------------------

The data path is pipelined for 888.8 ps at SS. The table gives the stage of
each step in cycles after the slot's last DMRS sample is in the west register,
which is one cycle after it is at the pins. Lane l and beam b run from 0 to
BEAMS - 1 and take the offsets shown. The slot end starts in cycle S =
11 + BEAMS, one cycle after the noise-sum update of the last lane.

==========================  ===================================================
Cycle                       Step
==========================  ===================================================
0                           Slot and symbol start, configuration take, beam
                            select multiplexer, partial products of c_init
1                           Lane sample register, symbol classification and
                            counters, upper 14 bits of c_init
2                           aI + bQ and aQ - bI, lane start state and sequence
                            bits, per-lane control copies
3                           Descrambling and despreading sums, PRB end, SRAM
                            read issue (lane l at 3 + l)
4                           Lane sums at 20 bits into the holding registers
5 + l                       Word serializer with narrowing from 20 to 16 bits,
                            SRAM write (first symbol) or read register (second
                            symbol)
6 + l to 9 + l              Time-domain cover, narrowing to 12 bits, squarer
                            rows, code energy
10 + l, 11 + l              Port-sum update, noise-sum update
S                           Slot end starts (pending visible from S + 1), 19 at
                            8 beams and 15 at 4 beams
S + 1 + 8b to S + 8 + 8b    Divider, 5 quotient bits per cycle
S + 8 + j                   Port-sum read of beam b and port p (j = 8b + p)
S + 9 + j                   Debias and clamp
S + 10 + j                  Narrowing from 34 to 26 bits
S + 18 + 8b                 Ranking
S + 11 + 8 x BEAMS          Own list ready, 94 at 8 beams and 58 at 4 beams
==========================  ===================================================

R is therefore 23 + 9 x BEAMS cycles after the last DMRS sample at the pins,
95 at 8 beams and 59 at 4 beams. A merged word leaves 5 cycles after its west
word is at the pins when its port is next in order and the own list is held.
Words that arrive before R leave from R + 4 + p in port order.

5 SRAM mapping and schedule
===========================

The first symbol of a pair stores the four 16-bit complex values of each beam
and PRB as one 128-bit word. Word w = BEAMS x p + l of PRB p and lane l lies in
SRAM w div 256 at address w mod 256, so PRB 0 starts in SRAM 0. The table
gives the use of the SRAMs at both values of ``BEAMS``.

=======  ======  ================  ==========  ================================
BEAMS    SRAMs   Words used        PRBs per    Last word (PRB 272, last lane)
                                   SRAM
=======  ======  ================  ==========  ================================
8        9       2,184 of 2,304    32          SRAM 8, address 135. Banks 0 to
                                               7 are full and bank 8 holds
                                               136 words.
4        5       1,092 of 1,280    64          SRAM 4, address 67. Banks 0 to
                                               3 are full and bank 4 holds 68
                                               words.
=======  ======  ================  ==========  ================================

After each PRB a single serializer sends the BEAMS accesses of that PRB, one
lane per cycle. On a first symbol they are writes, and on a second symbol they
are reads of the same words in the same order. Each SRAM therefore sees at most
one access per cycle, and a read and a write never meet. A second symbol reads
a word at least one symbol (3,276 cycles) after it was written. The SRAM read
data are registered once before use.

The SRAMs have no write mask, which the full-word writes do not need. In
``scan_mode`` their chip enable is held low, so shift cannot write them.

6 Report chain
==============

6.1 Report word
---------------

A report word carries the list of one port of one slot as four 31-bit entries,
strongest first. Each entry holds the global beam index (5 bits) above the
power (26 bits). The port number (3 bits) and the slot number (8 bits) travel
beside the word. Each slot sends eight words, for ports 0 to 7 in order. The
bit layout is given in the Sorrel-BPE Interface Specification, section 2.

6.2 Own list states
-------------------

The own list of slot s is pending from the start of the slot end until it is
ready (cycle R), and held from then until its eight words have left. The merge
latches HEAD, WEST_TIMEOUT and BEAM_GROUP from the back settings (section 7.2)
at R and uses them while that list is held. Otherwise west words follow HEAD
of the back settings, which is clear after a compute reset until the first
set taken is READY.

6.3 Merge
---------

The merge takes the top four of the eight entries of its own list and the west
word of the same port and slot, in the order of section 2.8. Words leave in
port order, one per cycle at most. The word for port p leaves when its west
word is in and the word for port p - 1 has left. Let W\ :sub:`p` be the cycle of
the west word at the pins and O\ :sub:`p` the cycle of the merged word at the
pins. Then

  O\ :sub:`p` <= max(W\ :sub:`p` + 6, R + 5, O\ :sub:`p-1` + 1)

West words that arrive before their own list is ready are held in an
eight-word buffer, tagged with their slot. In the row a west neighbour's list
is ready 2 cycles before this instance's, and its first word leaves at least 1
cycle after that, so no west word arrives before R - 1. Every merged word then
leaves within 6 cycles of its west word.

A west word is handled by the first of these rules that matches.

1. If its slot has an own list that is pending or held, and its port has no
   word buffered or sent and has not timed out, it is buffered or merged in
   turn.
2. If a word of its port and slot is buffered or was sent merged, it is
   dropped and counted DUPLICATE.
3. If its port already timed out for that slot, it is dropped and counted
   LATE.
4. Otherwise its slot has no own list in this instance, and it leaves
   unchanged within 6 cycles and is counted UNMERGED.

The merge remembers the sent and timed-out ports of its most recent own list
until the next own list becomes pending. A word that leaves unmerged and a
merged word may be due in the same cycle. Their order is then free, and
neither is lost. The word that leaves second may leave one cycle after its
bound for each word of the other kind that leaves before it.

6.4 Head instance
-----------------

The instance at the west end of the row has HEAD set. It ignores the report
inputs and merges each port with four fill entries (power 0, beam 31), so its
word for port p leaves in cycle R + 1 + p. A head instance with no own list for
a slot sends nothing for that slot.

6.5 Timeout
-----------

The merge waits for west words until cycle R + T, with

  T = WEST_TIMEOUT + 16 x BEAM_GROUP

From then on the ports still waiting leave with their own lists alone, in port
order, and each is counted TIMEOUT. A port times out when its word leaves
alone. A west word from R + T - 1 on is merged when it is at the west pins at
least 5 cycles before its port's word leaves at the east pins, and otherwise
dropped as LATE, with the port's own list sent alone and counted TIMEOUT.
The timeout acts as the arrival of every missing west word, so the bound of
section 6.3 holds with W\ :sub:`p` = R + T. BEAM_GROUP must rise by one per
instance from west to east, as it does in the row. It reaches 3 at 8 beams
and 7 at 4 beams, so T is at most 1,023 + 48 or 1,023 + 112 cycles, which
the 11-bit timeout counter holds.

The term in BEAM_GROUP makes each instance wait 16 cycles longer than its west
neighbour. Its own list is ready 2 cycles after the neighbour's, so it waits 18
cycles more in all. After a timeout the neighbour's last word (port 7) leaves
at most 6 + 7 = 13 cycles after its timeout, so the words of a neighbour that
timed out still arrive in time and are merged rather than dropped as LATE.

7 Configuration
===============

7.1 Apply
---------

The register file in ``hclk`` holds the settings. Writing them changes nothing
in the compute side. A write to APPLY copies them into a holding set and
raises a request. The compute side takes the holding set at the next slot
start by a request and acknowledge handshake, and the holding set is stable
while the request is pending. APPLY while a request is pending, or with an
illegal set, is answered with ERROR and changes nothing. The legality rules
and the handshake are given in the Sorrel-BPE Interface Specification,
section 5.

When the compute side takes a set, it checks the port mask again. A mask with
more than seven ports is rejected, counted MASK_REJECT and acknowledged, and
the old set stays in use. Otherwise READY is cleared, the jump-ahead engine
starts, and READY is set when it ends (section 2.3). A symbol that starts at
least 3,276 cycles after the take therefore finds READY set.

7.2 Front and back settings
---------------------------

The compute side holds two copies of the applied set. The front settings are
loaded at the take and serve the control, the beam select and the sequence
generator. The back settings are copied from the front settings when READY
rises and serve the lanes, the power unit, the accumulators, the slot end and
the merge.

A take happens at a slot start, which follows the previous slot's last DMRS
sample. That slot's own list is ready at most 128 cycles after this sample,
and the back settings change no sooner than 178 cycles after the take, when
the shortest jump-ahead ends. The
previous slot therefore finishes with its own settings, and the merge keeps
the values it latched at R.

7.3 Unconfigured compute side
-----------------------------

After a compute reset the compute side is unconfigured until it takes a set.
It then treats ENABLE as clear and READY as 0. An instance with ENABLE clear,
or unconfigured, still passes the stream, counts no stream events and forwards
west words unmerged, or ignores them when HEAD is set. While ENABLE is set and
READY is 0, DMRS symbols are skipped.

8 Errors and slot voiding
=========================

The compute side counts the events in the table in 8-bit counters that
saturate at 255. A compute reset clears them. They are read through the
status mirror.

===========  ================================================================
Counter      Event
===========  ================================================================
SHORT        A DMRS symbol ends with fewer than 3,276 samples
EXTRA        A DMRS symbol has more than 3,276 samples, counted once per
             symbol. The extra samples are dropped.
UNPAIRED     A first symbol that was taken is left unpaired (section 2.1), or
             a DMRS symbol follows a skipped first symbol and is dropped
SKIPPED      A DMRS symbol starts while ENABLE is set and READY is 0
CUT          A slot that was not voided ends with at least one complete pair
             and no list started
MASK_REJECT  A taken set has more than seven ports in its mask (section 7.1)
UNMERGED     A west word leaves unmerged (section 6.3)
TIMEOUT      A port's own list leaves alone after the timeout (section 6.5)
DUPLICATE    A west word is dropped as a duplicate (section 6.3)
LATE         A west word arrives after its port timed out (section 6.3)
===========  ================================================================

A skipped first symbol that is left unpaired is counted SKIPPED only. SHORT
counts only a symbol that was taken. EXTRA counts every DMRS symbol that
starts while ENABLE is set, a skipped or dropped one too. The events that end
a slot (SHORT of its last symbol, UNPAIRED and CUT) count whatever the set
taken at the next slot start.

A skipped, short or unpaired DMRS symbol voids the whole slot in this
instance. The slot gets no own list, and its west words leave unmerged. A
skipped DMRS symbol also opens its pair, so the next DMRS symbol of the slot
is its partner, which is dropped and counted UNPAIRED instead of reading stale
SRAM words. The partner is counted UNPAIRED only, even when it starts while
READY is 0. A second symbol cannot be skipped after a first that was taken,
because READY falls only at a take, which is a slot start. Extra samples do
not void the slot.

A second symbol that arrives in a slot that is already void, such as the
partner of a short first symbol, is paired and counted as usual but reaches
neither the lanes nor the sums. After a short first symbol its PRBs would
otherwise load the sums as the slot's first pair within a few cycles of the
previous slot's last sample, while that slot's end still reads them (from S +
8, section 4.3). Only a second symbol of a slot that is not void, whose
partner therefore had all 3,276 samples, is processed.

9 Clocks and resets
===================

9.1 Clocks
----------

The block has two clocks. They are asynchronous to each other in ``func``.
Every crossing between them passes a two-flop synchronizer (``bpe_sync``), or
is a word that is held stable until a synchronized control selects it. Each
crossing is bounded to one ``clk`` period of wire and logic delay.

========  =========  =========  ============================================
Clock     ``func``   ``shift``  Registers
========  =========  =========  ============================================
``clk``   888.8 ps   10 ns      Data path, merge, compute side of the
                                crossings, event counters
``hclk``  2.5 ns     10 ns      AHB-Lite register file, holding set, fabric
                                side of the crossings
========  =========  =========  ============================================

9.2 Compute reset
-----------------

``rst_n`` is asserted low. It passes a synchronizer of two plain flops in
``clk``, which synchronizes both its assertion and its release and gives the
internal reset. Every ``clk`` register resets synchronously, because no ASAP7
scan flop has an asynchronous reset. In ``scan_mode`` the synchronizer is
bypassed and the internal reset follows the pin.

A compute reset clears the pipeline valid bits, the control, the sequence
generator state, the accumulators, the lists, the merge, the configuration
handshake's acknowledge, the applied sets and the event counters. It forces
``stream_out_side[0]`` and ``report_out_valid`` low. The other stream bits pass
unchanged. The fabric register file keeps its values and the holding set. When
the compute side leaves reset, the held set is requested again if HELD is set,
and taken at the next slot start. Without HELD the compute side stays
unconfigured until the next APPLY.

``rst_n`` must be low for at least 16 ``clk`` cycles and at least 4 ``hclk``
cycles. Assertion and release pass the same synchronizer, so its latency
delays the internal reset without shortening it. The internal reset lasts as
many cycles as ``rst_n`` is low, or one cycle less when ``rst_n`` changes
within the synchronizer's sampling window.

The longest requirement comes from a take at the ``clk`` edge at which the
internal reset rises. ``ack`` is then high for one cycle, and the fabric side
can sample it at an ``hclk`` edge as late as the edge at which it falls.
``req`` is cleared two ``hclk`` periods later, although the compute side has
lost the take. ``req_sync`` has no reset and shows the withdrawn request until
both of its stages have sampled the low ``req``. If the internal reset ends
first, the slot start of the first valid sample takes the holding set with no
request open, while PENDING can read 0 and APPLY can change the set, and the
request that is raised again after the reset gives a second take. The
internal reset must therefore last until ``req_sync`` has fallen, which takes
the following ``clk`` cycles from its first edge:

* 1 cycle until ``ack`` falls,
* floor(r) + 1 cycles until the first ``clk`` edge after ``req`` falls, with
  r = 2 T\ :sub:`hclk` / T\ :sub:`clk`,
* 1 cycle, because that edge may resolve to the old value,
* 1 cycle for the second stage.

This gives floor(r) + 4 cycles of internal reset and floor(r) + 5 cycles of
``rst_n``. The other conditions are shorter. The fabric side sees the compute
reset for certain when the internal reset spans two ``hclk`` edges (r
cycles), and it sees the cleared acknowledge before it raises the request
again when the internal reset lasts 1 + r cycles. The table gives the figures
for both clock settings.

==========================================  ===========  ===========
Item                                        888.8 ps     800 ps
==========================================  ===========  ===========
r                                           5.63         6.25
Internal reset in simulation                8 cycles     9 cycles
Internal reset                              9 cycles     10 cycles
``rst_n`` low                               10 cycles    11 cycles
Margin of 16 cycles                         6 cycles     5 cycles
                                            (5.3 ns)     (4.0 ns)
==========================================  ===========  ===========

For every ratio of the two periods, 16 T\ :sub:`clk` or 4 T\ :sub:`hclk`,
whichever is longer, is at least 2 T\ :sub:`hclk` + 5 T\ :sub:`clk`, so the
rule holds when either clock is slowed.

The reset phase sweep (``make reset-phase``) holds ``rst_n`` low for 16
cycles and moves ``hclk`` against ``clk`` in 250 steps of 10 ps over one
``hclk`` period. At each phase the set is taken long before the reset, or 0,
1 or 2 edges before the internal reset rises. The sweep checks that
COMPUTE_RESET reads 1, that no take happens without an open request, that the
held set is taken exactly once after the reset, and that the handshake,
STATUS and the counters are at rest afterwards. It passes at both settings.
Simulation has no metastability, so its minimum is the row "Internal reset in
simulation". At 800 ps, 8 cycles fail at 63 of the 250 phases, 21 for each
case of a take just before the reset, where the ``hclk`` edge falls 600 to
800 ps after the edge at which the internal reset rises, and 9 cycles pass.
At 888.8 ps, 7 cycles fail at 112 phases and 8 pass.
``make test-reset-phase`` runs the failing length.

9.3 Fabric reset
----------------

``hresetn`` is asserted low and synchronous to ``hclk``, as AHB-Lite releases
it. It has no synchronizer and is timed like the AHB inputs, so the first
transfer after its release is taken by logic that is already out of reset.
Every ``hclk`` register resets synchronously from it, except the holding set,
which has no reset, and the status mirror's edge register, which follows the
synchronized toggle through the reset. The first copy after a fabric reset
therefore waits for a toggle, so the status fields read zero until the next
snapshot and no copy is taken while a snapshot is being reloaded.

A fabric reset clears the register file to its reset values, the request, HELD
and the fabric copy of the status. The holding set keeps its value, so a fabric
reset during a transfer only withdraws the request, and the compute side takes
either the whole set or none of it. The compute side keeps running on its
applied set.

``hresetn`` must be low for at least 2 ``hclk`` cycles. The first edge clears
the registers, and the two edges together flush the two stages of each fabric
side synchronizer, so that no value sampled before the reset drives the
crossing logic afterwards.

9.4 Power-up
------------

Both resets must be asserted at power-up, and the fabric reset must act
while ``rst_n`` is still low, that is, ``hresetn`` must be low at a rising
edge of ``hclk`` before ``rst_n`` rises. The release synchronizer then holds
the compute reset for at least two more ``clk`` edges, which flush the
request's synchronizer. Without this order the request's synchronizer can
keep its power-up value past the compute reset, and a holding set that was
never applied would be taken at the next slot start. The port mask of such a
set is checked again at the take, but its other settings are not.

10 Modes and test
=================

10.1 Modes
----------

The block has two modes, which the table defines.

===========  ===========  =============  =====================================
Mode         ``scan_en``  ``scan_mode``  Clocks
===========  ===========  =============  =====================================
``func``     0            0              ``clk`` 1.125 GHz, ``hclk`` 400 MHz
``shift``    1            1              Both 100 MHz
===========  ===========  =============  =====================================

10.2 Scan
---------

The design has full scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk`` registers and chain 15 holds
the ``hclk`` registers. Chains 0 to 14 differ in length by at most one flop.
Synthesis maps every register to a flop with a QN output only, and the layout
flow replaces each by its scan twin and stitches the chains by location after
global placement, so a chain may invert between flops. The flops of every
synchronizer, the reset synchronizer included, stay off the chains. In
``scan_mode`` the SRAMs are disabled and the reset synchronizer is bypassed.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

The first flop of a chain takes ``scan_in`` and the last drives
``scan_out``, so both are port registers and must be clocked near the mean
arrival of the port registers (section 11.6). No chain therefore starts or
ends behind a clock gate that the tree balances early. The store's holding
gate drives about 1,280 flops and a chain holds about 930, so a chain
boundary always falls in its group. The stitcher swaps such an end with the
nearest flop of another gate from inside a chain, and the scan check fails on
a chain that starts or ends behind an early gate. Spare flops (section 14)
have their clock tied low and join no chain.

10.3 Clock gating
-----------------

Clock gates are ICG cells behind ``bpe_clock_gate``, with the test enable tied
to ``scan_en`` so that every gated register shifts. The table lists the gated
groups, their enables and the fraction of the cycles on which each is open
in the workload of the testbench (run r23, sign-off activity of release
1.2). The workload holds 16 DMRS symbols and 8 data symbols, and its DMRS
symbols take 0.661 of the cycles.

===================  =========================================  ===================
Group                Enable                                     Open on the
                                                                workload (r23)
===================  =========================================  ===================
Beam select          Stage 0 load of the control                0.662
Sequence             Stage 0 load, the symbol's DMRS flag from  0.662, engine
                     stage 1 on, and the jump-ahead engine's    0.0055
                     own steps
Lanes                Valid bits that travel with the lane data  0.662, comb sums
                                                                0.331
Store                Valid bits of the held words and accesses  Word 0.441, read
                                                                0.221, holding
                                                                0.056
SRAM bank i          Registered chip enable of bank i           0.052, bank 8
                                                                0.027
Power unit           Valid bits of its stages                   0.221
Accumulator, beam b  Update of beam b                           0.028
Slot end, ranker     Slot end in progress                       0.0042, 0.0009
Merge                West word arriving or buffered, own list   0.0048, entries
                     pending or held                            below 0.0001
===================  =========================================  ===================

The stage 0 load opens on a valid sample that carries the DMRS flag or
follows a sample of a DMRS symbol, so the symbol compare stays off the
clock gates' enables. Its extra loads (the first sample after a DMRS symbol,
and a flagged sample of a symbol without DMRS) are overwritten before stage 1
takes them. From stage 1 on, the lane sample registers and the sequence load
on the symbol's DMRS flag, which is that of its first sample (section 2.1),
whatever the flag of later samples is.

Every functional enable of a register group is ORed with the internal compute
reset, so that the synchronous reset reaches every gated register. An SRAM
has no reset, so its gate opens on its accesses alone, and ``scan_en`` opens
it in shift while the chip enable stays low. The stream pipe and the ``hclk``
registers are not gated.

11 Floorplan
============

11.1 Outline
------------

The outline was derived from the synthesized netlist at a starting
utilization of 52%. Its cells and nine SRAMs take 22,371 um\ :sup:`2` by their
LEF sizes, so the core needs 22,371 / 0.52 = 43,021 um\ :sup:`2`. With the
height 1.25 times the width this is 185.52 um wide. The SRAM row needs nine
SRAMs of 16.72 um and five channels of at least 7 um, 185.48 um in all, which
that width just covers. The width is rounded up to whole sites of 0.054 um, and
the height, 43,021 / 185.544 = 231.86 um, to whole rows of 0.270 um. A margin
of 1.080 um (20 sites) on the west and east and of 2.160 um (8 rows) on the
south and north gives the die. The table lists the result.

=======================  ===================================================
Figure                   Value
=======================  ===================================================
Cells and SRAMs          22,371 um\ :sup:`2`, synthesized
Starting utilization     52% (51.99% of the rounded core)
Core                     185.544 x 231.930 um (3,436 sites by 859 rows),
                         43,033 um\ :sup:`2`, height 1.25 times the width
Margins                  1.080 um in x, 2.160 um in y
Die                      187.704 x 236.250 um, 44,345.1 um\ :sup:`2`
SRAM row                 9 banks and 5 channels of 7.012 um, 84 um high
Logic region             185.544 x 146.85 um above the row and its halo
=======================  ===================================================

The channels share the width that the SRAMs leave, (185.544 - 150.48) / 5 um,
rounded down to the manufacturing grid. The SRAM row, its halo and the band of
1,176 edge pins need 220.56 um of height, which the core exceeds. The cells
without the SRAMs take 9,731 um\ :sup:`2`, about 36% of the logic region,
which leaves room for the 1,176 stream and report wires that cross it.

This outline is frozen from RTL freeze on. The flow places the die and the
core at these fixed figures whatever the netlist, so that repairs, hold cells
and synthesis settings move no pin. It still computes the starting outline
from the netlist, but only prints it for comparison. The floorplan target
check fails on any other die, and the sign-off goal holds the die area to at
most 44,345.2 um\ :sup:`2`.

The drawing shows the regions, with north up.

::

  +-----------------------------------------------------------------+
  |     north pins: clk, hclk, resets, AHB-Lite, scan (centre)      |
  | W | lanes 0-3      | registers, crossings | accumulators    | E |
  | e | control,       | clock trunk          | slot end,       | a |
  | s | sequence       | power unit           | ranker, merge   | s |
  | t | lanes 4-7      | write bus, read mux  | report out      | t |
  +-----------------------------------------------------------------+
  | SRAM row: banks 0 to 8, west to east                            |
  +-----------------------------------------------------------------+

11.2 SRAM row
-------------

The SRAMs stand in one row along the south edge, bank 0 at the west. Their
pins lie on one vertical edge on M4. In R0 this is the west edge, with
``clk``, ``ce_in``, ``we_in`` and ``addr_in`` in the top 6 um next to the
logic, ``wd_in`` in the middle and ``rd_out`` in the lower 37 um. The row is
built from four pairs and one single SRAM. The table gives the placement.

=========  ===========  ================================================
Banks      Orientation  Placement
=========  ===========  ================================================
0, 2, 4,   MY           Pin edge east, facing the channel of its pair,
6                       back to the west
1, 3, 5,   R0           Pin edge west, facing the channel of its pair,
7                       back to the east
8          R0           Pin edge west, facing its own channel against
                        the back of bank 7, back flush with the east
                        edge of the core
=========  ===========  ================================================

Pairs abut back to back, bank 0 is flush with the west edge of the core, and
the channels are 7.012 um wide. The clock and control pins face the logic, which
keeps the SRAM clock pins on short clock wires. The read data pins lie lower,
which costs about 15 ps of wire on the read path. The channels are too narrow
for tapped rows and hold no cells. The SRAM input hold buffers stand in the
logic just above the row, because the SRAM inputs need 50 ps of hold. No
stream wire crosses the SRAMs' M1 to M4 obstruction.

11.3 Logic placement
--------------------

The west and east registers of the stream pipe stand in columns at their
edges. Each lane sits beside the pins of the four beams that can feed it, and
the control unit sits at mid-height beside the sideband pins, driving the
lanes through one local register each. The write bus and the read multiplexer
run along the top of the SRAM row to the power unit at the centre. The
accumulators, the slot end, the ranker and the merge fill the east part, next
to the report output pins. The AHB-Lite register file and the crossings sit
below the north pins at the centre.

11.4 Pins
---------

The stream and report inputs lie on the west edge and the outputs on the east
edge, above the SRAM row, on M4 and M6. Each east pin sits at the same
offset and layer as its west twin, so copies abut without a channel. The
stream pins are grouped by lane, so that beams l, 8 + l, 16 + l and 24 + l lie
together, and the sideband pins sit at mid-height.

Each of these edges carries 1,176 pins over 147 um. With every second track in
use, M4 (48 nm pitch) offers 1,531 places and M6 (64 nm pitch) 1,148, so the
pins fill 44% of them. The clocks, resets, AHB-Lite and scan ports, 132 pins
in all, lie on the north edge on M5 and M7, with ``clk`` at the centre.

11.5 Power grid
---------------

Signals route on M1 to M7, and M8 and M9 carry power. The standard cell rails
lie on M1 and M2. Straps on M8 and M9 reach the rails through stacked vias.
Over each SRAM, M5 straps tie its M4 supply pins to M8 and M9. The block's
supply pins are its M9 straps.

11.6 Clock structure
--------------------

``clk`` enters at the north centre and is built as a designed trunk to the
west column, the centre, the east column, the band above the SRAM row, the
port registers, the SRAM clock gates and every other clock gate. Each SRAM
gate stands at its SRAM's clock pin and drives it through a strong buffer,
and the SRAM gates have a trunk branch of their own, so that the branch
balance pads them to the registers that drive and capture the SRAMs. Delay
buffers of a gated branch stand behind its gate. The port registers and the
store's holding registers are balanced 50 ps ahead of the latest branch, the
port registers for the port budgets' hold and the holding registers for the
lane sums, which reach them with no logic between. Because the holding
registers come early, no scan chain starts or ends among them (section
10.2). ``hclk`` has a small tree
near the north centre.

The table gives the clock limits. Each holds at every corner and mode over
every register and SRAM clock pin.

=======================  =========
Limit                    Value
=======================  =========
Insertion delay          350 ps
Skew                     80 ps
Slew at any clock pin    60 ps
=======================  =========

12 Budgets
==========

12.1 Timing
-----------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty,
and hold at SS and FF with 8 ps. Each side of an abutted edge has half the
period. The table derives the main path budgets, with about 10 ps of flop
setup at SS.

=====================  =================================  ==================
Path                   Derivation                         Budget
=====================  =================================  ==================
Stream input to west   (888.8 - 444 - 27 - 10) / 1.05     388 ps
register
East register to       888.8 - 444 - 27, including the    417.8 ps
stream output          5% derate                          (398 ps underated)
West to east register  (888.8 - 27 - 10) / 1.05, across   811 ps
                       about 180 um
SRAM read to register  218 ps access + 10% for the        about 500 of
                       typical-only model, read mux       861.8 ps
                       along the row, setup
AHB-Lite input or      2,500 - 1,375 - 27                 1,098 ps
output
=====================  =================================  ==================

The SRAM read figure rests on the typical-only SRAM model and is an estimate.
The data path after the read register has a margin in the 12-cycle revisit of
each beam, which the squarers and the accumulator read-add-write use as
pipeline stages.

12.2 Timing exceptions
----------------------

The constraints hold every exception with its reason. The table lists them by
mode.

==========  ===========================================  =====================================
Mode        Exception                                    Reason
==========  ===========================================  =====================================
func        clk to hclk and hclk to clk: maximum delay   Asynchronous clocks. Every crossing
            888.8 ps without clock latency, no hold      is a synchronizer or a held bus
                                                         qualified by one (section 9)
func        rst_n: maximum delay 888.8 ps from the pin,  Asynchronous reset into the
            no hold                                      synchronizer's first stage
shift       The same clock crossings as func             The clocks stay asynchronous, and no
                                                         chain mixes them
shift       rst_n into hclk: maximum delay 10 ns from    In shift rst_n drives the compute
            the pin, no hold                             registers directly. Its only path
                                                         into hclk is the synchronizer that
                                                         reports the compute reset
shift       rst_n into the reset synchronizer's first    See below
            stage: no hold
==========  ===========================================  =====================================

The last exception lies inside one clock, so it rests on this argument. In
``shift`` the case analysis holds ``scan_mode`` at 1. The bypass cell then
gives ``rst = ~rst_n`` whatever its synchronizer input holds, so the first
stage of the reset synchronizer reaches only the second stage, and the second
stage reaches nothing that is timed. A hold miss into the first stage can
therefore corrupt no register in that mode.

12.3 Power and IR drop
----------------------

Power was planned at about 100 mW at TT (0.7 V), of which the nine SRAMs take
2 mW each, or about 143 mA. The static IR drop may be at most 3% of 0.7 V, or
21 mV, on each rail, measured from the block's M9 supply pins. The figure is
the block's own share of the chip's drop.

The SRAM view charges its clock energy on every clock edge whatever the chip
enable, so each SRAM is clocked through its own gate (section 10.3). The
table gives the figures of the workload at TT from the whole sign-off runs of
releases 1.1 (r22) and 1.2 (r23). All are estimates, because the SRAM view is
typical only and the activity has no glitches.

==========================  ================  ================
Figure                      r22               r23
==========================  ================  ================
Power                       74.9 mW           47.9 mW
Current at 0.7 V            107.0 mA          68.5 mA
SRAM clock pins             27.3 mW           1.3 mW
SRAM addition, 9 x 2 mW     18.0 mW           18.0 mW
Standard cells              28.3 mW           27.3 mW
Static IR drop, VDD         0.55%             0.60%
Static IR drop, VSS         0.66%             0.72%
==========================  ================  ================

12.4 Cells
----------

LVT is the main threshold flavour. SLVT may be used for at most 35% of the
cells.

The original estimate was about 50,000 standard cells, the size against which
``BEAMS`` was set. It planned about 14,400 flops and 34,700 other cells at
synthesis, and 5,000 to 8,000 more cells for scan, hold buffers and the clock
tree as placed. The full design at 8 beams is larger. The table gives the
standard cells, without the SRAMs, against that estimate, from synthesis to
the layout of release 1.2, run r23.

=========================  ===================  ==========  ====================
Count                      Standard cells       Above       Run
                                                50,000
=========================  ===================  ==========  ====================
Original estimate          about 50,000                     plan
First full synthesis       66,901 (66,910 with  34%         syn1
                           the SRAMs)
Release 1.0 RTL,           65,842 (65,851 with  32%         syn2, counted again
synthesized                the SRAMs)                       at sign-off of r21
Placed                     79,454               59%         r8
Placed, release 1.0        75,584 (75,593 with  51%         r21
                           the SRAMs)
Release 1.1 RTL,           54,647 (54,656 with  9%          syn3
synthesized                the SRAMs)
Placed, release 1.1        64,107 (64,116 with  28%         r22
                           the SRAMs)
Release 1.2 RTL,           49,552 (49,561 with  below       syn6
synthesized                the SRAMs)
Placed, release 1.2        58,194 (58,203 with  16%         r23
                           the SRAMs)
Ceiling                    100,000                          locked limits
=========================  ===================  ==========  ====================

The first full synthesis at 8 beams has 14,235 flops and 72 clock gates. The
flops match the plan, so the excess lies in the logic. ASAP7's scan flops have
only an inverted output, and synthesis keeps the polarity of each register so
that equivalence holds register by register. That costs 11,233 inverters. The
slot end has eight radix-4 dividers, which keep the own list within 50 cycles.
The accumulator's 34-bit and 37-bit adders with their 8:1 read multiplexers are
larger than planned, and the merge holds two 124-bit 8:1 multiplexers and
sixteen comparators. The table gives the cells of each unit in run syn1
against the plan.

=================  ============  ============
Unit               Synthesized   Planned
=================  ============  ============
Stream pipe        4,433         2,352
Beam select        1,597         1,056
Control            738           1,200
Sequence           4,669         3,160
Lanes (8)          15,220        10,800
Store              2,851         3,800
Power unit         10,472        9,000
Accumulator        9,094         4,972
Slot end           8,628         2,400
Ranker             4,110         4,000
Merge              7,796         4,100
Registers          1,954         2,300
=================  ============  ============

The unit counts add up to 71,562, more than the design's total, so they show
where the logic grew rather than a total. The planned counts add up to 49,140.

Layout adds 9,742 cells to the frozen RTL's netlist in run r21, and 497 of
them are hold cells. Run r8 had 4,243 hold cells, after the scan chains were
stitched clock gate by clock gate, and run r7 had 12,142.

Release 1.1 recovers 11,477 cells as placed against release 1.0. The east
stream, lane and merge arrival registers hold the complement of their value,
so the stream and the report words pass from the west register without
inverters, and synthesis runs at its highest effort. The slot end shares one
divider and one debias path over the beams and ports, which makes the own
list ready after 95 cycles instead of 50. The placement's own buffers are
taken out after each pass. The table gives the cells of both releases by
class, counted by ``make cell-classes`` on the routed netlists.

============================  ==========  ==========  ==========
Class                         r21         r22         r23
============================  ==========  ==========  ==========
Flops and clock gates         14,306      13,860      14,128
Register polarity inverters   7,450       4,432       4,942
Logic of the units            43,668      36,582      30,554
Clock tree                    1,032       872         1,199
Port buffers                  2,464       2,465       2,465
Repair buffers                6,121       4,293       4,346
Hold cells                    497         1,557       514
Tie cells                     46          46          46
Total                         75,584      64,107      58,194
============================  ==========  ==========  ==========

Release 1.2 gates the SRAM clocks for power, and its narrowing of the lane
sums behind the store's serializer takes the store's logic from 8,217 to
2,502 cells, for 256 more holding flops. The synthesized netlist is now
below the estimate, and the placed count stays 16% above it. Flops and the
units' logic account for 44,682 cells, register polarity for 4,942, and the
clock tree, port, repair and hold cells for 8,570.

The same RTL was synthesized at every legal value of ``BEAMS``, which the
table lists.

======  ===========  =======  =======
BEAMS   Cells        Flops    SRAMs
======  ===========  =======  =======
4       52,912       11,251   5
5       55,924       11,997   6
6       59,322       12,743   7
7       62,768       13,489   8
8       66,010       14,235   9
======  ===========  =======  =======

Even 4 beams is above the planned 50,000 cells, and it would give five SRAMs
against the nine that the block must hold. ``BEAMS`` therefore stays at 8.
Every count above is of the full design at 8 beams. Nothing was padded or cut
to approach the estimate, and the excess stands as an open item under the
locked ceiling of 100,000 cells.

The 4-beam row of the table is the starting point of the derivative
``sorrel_bpe_b4`` (section 13), which a chip uses eight times in place of four
copies of ``sorrel_bpe``.

13 Derivative ``sorrel_bpe_b4``
===============================

13.1 Design
-----------

The derivative ``sorrel_bpe_b4`` is the RTL of ``sorrel_bpe`` with ``BEAMS``
= 4. A chip abuts eight of its instances in a row, each serving the four
beams of its group, where it would abut four instances of ``sorrel_bpe``. Its
top module is written from that of ``sorrel_bpe`` by
``scripts/derive_top.py``, which changes only the module name and the
default of ``BEAMS``. Every instance and register therefore keeps its name,
and the constraints and crossings apply unchanged. ``make check-derived-top``
fails on a stale copy. The released ``sorrel_bpe`` is not changed, and its
netlist must stay the same.

Ports, clocks, resets, modes, port budgets, timing exceptions, reset lengths
and the register map are those of ``sorrel_bpe``. The limits are
``signoff/sorrel_bpe_b4.limits.toml``. They are those of ``sorrel_bpe`` with
a ceiling of 92,000 cells and the goal of the derivative's frozen outline,
27,334.6 um\ :sup:`2`. The table gives the figures that differ and
the section that derives each.

=================================  ===================  ===================  ============
Figure                             ``sorrel_bpe``       ``sorrel_bpe_b4``    Section
=================================  ===================  ===================  ============
BEAMS                              8                    4                    1
Instances in the chip's row        4                    8                    1
BEAM_GROUP                         0 to 3               0 to 7               2.2
Beam carried by lane l             8 x BEAM_GROUP + l   4 x BEAM_GROUP + l   2.2
Stream beams that can feed a lane  4                    8                    2.2
Slot end start (S)                 19                   15                   4.3
Own list ready (R)                 95 cycles            59 cycles            4.3
SRAMs                              9                    5                    5
SRAM words used                    2,184                1,092                5
SRAM accesses per PRB              8                    4                    5
Largest timeout T                  WEST_TIMEOUT + 48    WEST_TIMEOUT + 112   6.5
ID register                        0x5B9E0908           0x5B9E0504           Interface, 4
Standard cells, placed             58,856 (r26)         49,157 (b4_8)        12.4, 13.2
Spare islands, cells               75, 1,200 (r26)      59, 944 (b4_8)       14.1
Cell ceiling                       100,000              92,000               13.2
=================================  ===================  ===================  ============

The ID register is given in the Sorrel-BPE Interface Specification, section 4.
R at 4 beams follows from the pipeline of section 4.3. The testbench measures
it on a head instance of the derivative, which gives
59 cycles in the whole sign-off run on layout b4_5.
The testbench reads ``BEAMS`` from the ID register and applies the group rule
and lane mapping of section 2.2, and its row runs reach the east copy of a
row of eight (BEAM_GROUP 7).

13.2 Size
---------

The first synthesis of the same RTL at every legal ``BEAMS`` (section 12.4)
gave 52,912 cells at 4 beams against 66,010 at 8, a ratio of 0.80 and not
0.5. The lanes, the accumulators, the store's holding registers and the SRAMs
scale with the beams, but the power unit, the sequence generator, the slot
end, the ranker, the merge and the stream pipe do not. Scaled by 0.80 from
release 1.2, the derivative is planned at about 39,700 cells synthesized and
about 46,000 placed, with about 7,800 um\ :sup:`2` of synthesized cell area
(0.80 x 9,731 um\ :sup:`2`). The five SRAMs take 7,022 um\ :sup:`2` (16.72 x
84 um each). The table gives the plan with the figures of the derivative's
trial synthesis and layout.

=========================  ========================  ==============================================
Count                      Plan                      Run
=========================  ========================  ==============================================
Cells, synthesized         about 39,700              41,546 and 5 SRAMs (syn_b4)
Cell area, synthesized     about 7,800 um\ :sup:`2`  6,638 um\ :sup:`2` (syn_b4)
Cells, placed              about 46,000              49,858 (sign-off run on b4_5)
Ceiling                    92,000                    locked limits
=========================  ========================  ==============================================

Synthesis gave 5% more cells than planned and the layout 8% more. The ratio
to ``sorrel_bpe`` is 0.84 rather than 0.80, because releases 1.1 and 1.2
shrank the parts that scale with the beams (one shared divider in the slot
end, the lane sums narrowed once behind the store), so the units that do not
scale are now a larger share (``runs/synthesis_b4.rst``). The estimate is
therefore corrected to about 41,500 cells synthesized and about 50,000
placed, with about 6,600 um\ :sup:`2` of synthesized cell area. The locked
ceiling of 92,000 holds.

13.3 Outline
------------

The outline is derived as in section 11.1, from the synthesized netlist at a
starting utilization of 52% with the height 1.25 times the width, and it is
frozen from RTL freeze on. The plan, with about 7,800 um\ :sup:`2` of cells
and 7,022 um\ :sup:`2` of SRAMs, gave a core of 14,822 / 0.52 = 28,504
um\ :sup:`2`, about 151.0 x 188.8 um. The trial synthesis (syn_b4) gave
6,638 um\ :sup:`2` of cells, so the core needs 13,660 / 0.52 = 26,270
um\ :sup:`2`. With the height 1.25 times the width this is 144.97 um wide,
rounded up to 2,685 sites (144.990 um), and 181.18 um high, rounded up to 672
rows (181.440 um). The margins of ``sorrel_bpe`` (1.080 um in x, 2.160 um in
y) give a die of 147.150 x 185.760 um. The smaller core leaves columns of
20.2 um beside the SRAM row instead of about 23 um, which still hold the 8 um
register column and its halo.

The core must hold the SRAM row of 104.6 um with a register column at each
end in its width, and the pin slots with their group gaps (about 135 um) in
its height. The arrangement of ``sorrel_bpe``, with every edge pin above the
row, would need 220.56 um of height, as in section 11.1, because the SRAM row
and the pin count are the same. The derivative's core is only 181.4 um high,
so its edge pins run the whole height (section 13.4). The table gives
the plan and the frozen figures.

==========================  ===============================  ==================================
Figure                      Plan                             Frozen
==========================  ===============================  ==================================
Cells and SRAMs             about 14,822 um\ :sup:`2`        13,660 um\ :sup:`2` (syn_b4)
Starting utilization        52%                              51.93% of the rounded core
Core                        about 151.0 x 188.8 um           144.990 x 181.440 um
Die                         about 153.2 x 193.1 um           147.150 x 185.760 um, 27,334.6 um\ :sup:`2`
SRAM row                    5 banks and 3 channels of 7 um,  same
                            104.6 x 84 um
Register column at each     about 23 um                      20.196 um west, 20.194 um east
end of the row
==========================  ===============================  ==================================

13.4 Floorplan
--------------

The drawing shows the regions, with north up.

::

  +---------------------------------------------------------------+
  |     north pins: clk, hclk, resets, AHB-Lite, scan (centre)    |
  | W | lanes 0-1     | registers, crossings | accumulators   | E |
  | e | control,      | clock trunk          | slot end,      | a |
  | s | sequence      | power unit           | ranker, merge  | s |
  | t | lanes 2-3     | write bus, read mux  | report out     | t |
  |   +-------------------------------------------------------+   |
  | W | SRAM row: banks 0 to 4, west to east, centred         | E |
  +---------------------------------------------------------------+

The five SRAMs stand in one row along the south edge, in two back-to-back
pairs and one single SRAM, oriented as in ``sorrel_bpe`` so that the clock
and control pins face the logic. The channels have their minimum width of
7 um, so the row is 5 x 16.72 + 3 x 7 = 104.6 um wide. It is centred in the core
and starts on a site, which leaves a column of about 23 um at each end. Each
column is wider than the 14 um that a tapped row beside a macro needs, and it
holds the edge registers of the pins beside the row. The table gives the
placement.

=========  ===========  ================================================
Banks      Orientation  Placement
=========  ===========  ================================================
0, 2       MY           Pin edge east, facing the channel of its pair,
                        back to the west
1, 3       R0           Pin edge west, facing the channel of its pair,
                        back to the east
4          R0           Pin edge west, facing its own channel against
                        the back of bank 3, back to the east column
=========  ===========  ================================================

The stream and report pins fill the west and east edges over their whole
height, beside the SRAM row too, on M4 and M6, one pin of each layer in each
0.192 um slot. The 1,176 pins of an edge take 588 slots, or 113 um, about 60%
of the edge, and 135 um with the gaps between the lane groups. From north to
south they hold the report word, lanes 0 and 1, the sideband at mid-height
and lanes 2 and 3. Each lane group holds the eight stream beams that can feed
its lane. Each east pin sits at the same offset and layer as its west twin,
so copies abut without a channel. The clocks, resets, AHB-Lite and scan ports
lie on the north edge as in ``sorrel_bpe``, with ``clk`` at the centre.

The wires of the pins beside the row cross over the SRAMs on M6, which is the
one horizontal signal layer above their M1 to M4 obstruction. At its 64 nm
pitch M6 has about 1,300 tracks over the row's 84 um. Above the row the
regions are those of section 11.3, in a narrower core. The power grid is that
of section 11.5, with M5 straps over each of the five SRAMs. The flow's
outline, pin, row, clock-region and floorplan check rules have a derivative
setting of their own, and those of ``sorrel_bpe`` are unchanged. The
derivative's layout (b4_5) has no global-route overflow, and 1,614 nets use
1,312 of the 1,313 M6 tracks over the row, 58.5% of their length.

13.5 Clock structure
--------------------

The clock is built as in section 11.6, with one clock gate per SRAM at its
clock pin. The register columns now run down beside the SRAM row, and their
lowest registers lie about 250 um of wire from the clock pin, against about
235 um for the lowest edge registers of ``sorrel_bpe``, whose tree used 330.1
ps of its 350 ps of insertion delay at SS in run r23. The branches to the two
lower columns were therefore laid out first. The free registers of each
column below the top of the row form a clock region of their own. The east
column is fed by a spine of its own, a root buffer beside the trunk's and a
repeater at most every 60 um, so that the trunk spans only the logic above
the row. The west column holds only port registers, which stay on the trunk:
on a spine they arrived 49.1 ps before the mean on the routed wires (layout
b4_4), because the placement estimate prices a long spine about 28 ps too
slow. Each clock gate is moved to the centre of its registers before the
trunk is built, since the placer left the store's read gate at the foot of
the east column while its 128 registers wrap round the row (b4_3). The port
registers run the whole edge height and form two clock regions, below and
above the middle of the edge, each with a trunk buffer at its centre. As one
region their tree took 112 ps below its buffer, their branch came only 22 ps
ahead of the latest, and the stream inputs met hold by under 5 ps (trial b4
l5). Two regions took the tree to 84 to 88 ps (b4_6).

The limits are those of ``sorrel_bpe`` and hold at every corner and mode
over every register and SRAM clock pin. The table gives them with the figures
at SS of the clock-tree check and the sign-off's clocks check on the layouts
of release 1.5, r24 and b4_6.

===========================  =======  ============  ====================================
Limit                        Value    r24, SS       ``sorrel_bpe_b4`` (b4_6), SS
===========================  =======  ============  ====================================
Insertion delay              350 ps   328.3 ps      331.9 ps
Skew                         80 ps    56.7 ps       60.2 ps
Slew at any clock pin        60 ps    44.9 ps       45.1 ps
Port registers from the      44.4 ps  27.4 ps       32.5 ps
mean arrival
===========================  =======  ============  ====================================

13.6 Power
----------

Power is planned by scaling the workload figures of run r23 (section 12.3)
unit by unit. The SRAM addition and leakage scale with the five SRAMs, and
the SRAM pins with their accesses, which halve with the beams. The units that
work per beam halve. The shared units and the port buffers stay as they are.
The clock tree scales with the flops (11,251 against 14,235 in the synthesis
at every ``BEAMS``), and the repair and hold buffers, most of them on the
stream wires that cross the die, with the core width (151.0 against
185.5 um). The table gives the estimate on the workload at TT.

===================================  ========  ================  ============
Group                                r23 (mW)  Scaling           Plan (mW)
===================================  ========  ================  ============
SRAM addition, 2 mW each             18.00     5 / 9 SRAMs       10.00
SRAM leakage                         1.16      5 / 9 SRAMs       0.64
SRAM clock and other pins            1.44      accesses, 0.5     0.72
Beam select, lanes, store logic,     8.47      beams, 0.5        4.24
power unit, accumulators
Stream pipe, control, sequence,      7.91      none              7.91
slot end, ranker, merge, registers
Clock tree                           4.14      flops, 0.79       3.27
Port buffers                         1.48      none              1.48
Repair and hold buffers              5.32      core width, 0.81  4.33
Total                                47.92                       32.59
===================================  ========  ================  ============

The derivative was therefore planned at about 33 mW, or 47 mA at 0.7 V. Like
the figures of r23, the estimate rests on the typical-only SRAM view and on
activity without glitches. The derivative's sign-off run gives
34.3 mW on the workload and a static IR drop of 0.76% on VDD and 1.22% on
VSS against 3% per rail, with 2 mW in each SRAM (run on b4_5).

14 Spare Islands and Metal-Only ECOs
====================================

14.1 Spare islands
------------------

Both blocks carry spare cells in their base layers, so that a late change of
function can be made in metal alone once the base layers are fixed. The
spares stand in small islands on a regular grid over the logic. Each island
holds the cells of the table, about 2.3 um\ :sup:`2` in two rows of about
5.4 um. The flops are the scan flops of the design's registers, since the
design has no register with an asynchronous reset and the one ASAP7 flop with
one has no scan twin.

=======================  ======  ==========================================
Cell                     Count   Names in island ``I``
=======================  ======  ==========================================
INVx1                    2       ``spare_I_inv0``, ``spare_I_inv1``
NAND2x1                  2       ``spare_I_nand0``, ``spare_I_nand1``
NOR2x1                   2       ``spare_I_nor0``, ``spare_I_nor1``
AOI22x1                  1       ``spare_I_aoi``
OAI22x1                  1       ``spare_I_oai``
XOR2x1                   1       ``spare_I_xor``
XNOR2x1                  1       ``spare_I_xnor``
BUFx2                    1       ``spare_I_buf``
SDFHx1                   2       ``spare_I_flop0``, ``spare_I_flop1``
SDFHx2                   1       ``spare_I_flop2``
TIELOx1, TIEHIx1         2       ``spare_I_tielo``, ``spare_I_tiehi``
=======================  ======  ==========================================

``I`` is the island's number in three digits. The gates are RVT and the
flops and tie cells LVT, as in the rest of the design. The mix is sized for a
change of about 40 gates and 8 flops inside one unit, which then finds every
spare within about 30 um of its neighbours.

Every input of a spare, scan input, scan enable and clock included, is tied
to a tie cell of its own island, over the nets ``spare_I_lo`` and
``spare_I_hi``. The NOR2, OAI22 and XNOR2 inputs are on ``spare_I_hi`` and
all others on ``spare_I_lo``. Every output is left open. A spare flop
therefore has its clock tied low, is off the clock tree and off the scan
chains, and costs no clock power. Spare gates, tie cells and tie nets are
kept from the electrical, timing and hold repair, which neither size, move
nor remove them. Spare flops are not, because the tree builder stops on a
flop that may not be touched. A spare adds no logic to what the netlist
computes, so the equivalence check and the testbench see none.

14.2 Placement of the islands
-----------------------------

The islands are placed after the scan stitch and the incremental placement
that follows it, as fixed cells, so that no later step moves them and the
stitcher never sees them. It skips a flop whose clock is held by a tie cell
all the same. The grid spans the logic above the SRAM row with a pitch of
at most 22 um. Its outer columns stand inside the register columns, against
their inner edge. Where the register columns reach down beside the SRAM
row, as in ``sorrel_bpe_b4``, they carry islands at a pitch of 15 um below
the row top, since the cells beside the row lie up to the width of the free
column away from them. The register file (``u_ahb``) and the report chain
(``u_merge``) get an island at the centre of their cells where no grid point
falls inside them. No island stands in an SRAM's halo or channel, within
3 um of the die edge, where the pins are reached, or over a clock gate, and
a grid point moves to the nearest free place in its rows or the rows above.

Every placed standard cell then has a spare of each type within 18 um,
measured between cell centres, with the SRAM row, its halo and channels left
out. The project's spare check measures it on each block's final layout.

14.3 Metal-only changes
-----------------------

Once a block's base layers are released, a late change of function is made in
metal alone. Every new gate of the change is taken from a spare cell of an
island near the logic that it joins, and the change is written as a patch
(``eco/NAME.patch``): the new nets, the spare pins that leave their tie nets
for them, and the load pins that move behind the new logic. The patch stage
applies the patch to a copy of the routed base database, destroys the wires of
every net that gains or loses a pin, routes those nets again, and writes a
layout of its own. No cell is created, moved, resized or removed, and the fill
stays, so the base layers of the new layout equal those of the base.

14.4 Making a patch
-------------------

A change starts as a change of the RTL. The RTL of the base layers in
``rtl/`` is not edited: the change is kept in its own folder ``eco/NAME/`` as
``rtl.patch``, with ``model.patch`` and ``bench.patch`` for the model and the
testbench. ``make fix-source`` copies ``rtl/``, ``tb/`` and ``model/`` into
the ECO's build folder, applies the three patches with no fuzz and writes a
design description that points at the copy. A hunk that does not apply stops
the build. ``make fix-synth`` synthesizes the copy with the block's own
synthesis script, and the new netlist is the reference of the ECO's
equivalence check. These make rules stand in the commits of release 1.6,
which made the one functional ECO so far (section 15). Release 1.7 holds
that ECO in its RTL and has no functional ECO of its own, so its branch
carries no such rules.

The new netlist is compared with the base netlist register by register, since
registers keep their RTL names through synthesis and layout. For each register
whose next state differs, and for each new register, the fan-in cone of the
new netlist down to registers and ports that both netlists share is the logic
to be built. Gate and net names of synthesis do not match between the two
netlists, so the cone is matched by function, not by name. Each gate of the
cone is mapped onto a spare of the same function (inverter, 2-input NAND or
NOR, AOI22, OAI22, XOR2, XNOR2, buffer or SDFH flop), and larger gates are
built from several spares. Spares are taken from the island nearest to the
cone's loads. A spare input that the function does not use stays on its tie
net, or is moved to the island's other tie net where the function needs the
non-controlling value.

Gates of the base that the change leaves without a load keep their places and
inputs, and their outputs are left open, so that no further net is touched.

14.5 Patch stage
----------------

The patch stage checks the whole patch against the base database before it
changes anything. Every spare that it names must carry the spare prefix, and
must be free, with each input on a tie net of its own island and each output
open, so that a spare that an earlier ECO used is never taken twice. Every net
must exist or be made by the patch, and every moved pin must be on the net
that the patch names. After the edits every touched net has exactly one
driver. The detailed router must leave no marker.

The table gives the files that the stage reads and writes. ``BASE`` is the
base layout folder and ``ECO`` the patch's own folder under ``eco/`` in the
block's build folder.

==========================  =========  =====================================
File                        Use        Content
==========================  =========  =====================================
``BASE/5_final.odb``        read       Routed base database
``BASE/final.spef``         read       Base parasitics
``eco/NAME.patch``          read       The patch
``ECO/6_eco.odb``           written    Patched database
``ECO/final.def``           written    Patched layout
``ECO/final.v``             written    Netlist of the patched layout
``ECO/final.spef``          written    Parasitics of the patched layout
``ECO/final.gds``           written    GDS of the patched layout
``ECO/eco_patch.rpt``       written    Spares used, nets created and routed
                                       again, slacks before and after
==========================  =========  =====================================

14.6 Sign-off of a patched layout
---------------------------------

Each block has an ECO sign-off configuration with the locked limits of the
block and its own modes, scan, crossing and netlist entries. Its frozen check
starts from the base layout's DEF and keeps the base layers (every cell and
fill cell of the base, of the same master and in the same place), the pin
shapes, the ports and the die and core outline. Routing may differ anywhere,
since the router moves neighbouring wires too. The frozen check reports the
cells added, removed, resized and moved, which must all be zero, and the nets
routed again. The equivalence check compares the patched layout with the
synthesized netlist of the changed RTL, or with the base's synthesized
netlist where the patch changes no function. ``make eco-signoff`` runs the
rehearsal configuration (``signoff/sorrel_bpe_eco.toml`` or
``signoff/sorrel_bpe_b4_eco.toml``) on the patch that ``PATCH`` names. A
functional ECO has a configuration of its own, which also takes the bench and
the design description from the patched copy (section 15.5).

14.7 Spare flops
----------------

A spare flop stands with its clock, data, scan input and scan enable on the
low tie net of its island, off the clock tree and the scan chains. A flop that
an ECO takes into use joins the nearest clock leaf and the nearest scan chain
in metal, so that full scan holds.

- Clock. The flop's ``CLK`` leaves the tie net for the nearest leaf net of the
  clock tree of its domain, that is, the net from a last-level clock buffer
  to register clock pins. A register that the RTL gates takes a leaf behind
  the same clock gate. One more clock pin adds about 0.46 fF (SDFHx1 at SS) and a short wire
  to a leaf, and the clock limits (slew at every clock pin, skew and
  insertion delay) must still hold on the patched layout.
- Scan. The flop is cut into the nearest chain of its own clock domain,
  between two consecutive flops A and B of that chain, neither of them the
  first or the last flop of the chain. The net that fed ``B/SI`` moves to the
  spare's ``SI``, a new net from the spare's ``QN`` feeds ``B/SI``, and the
  spare's ``SE`` joins the scan enable net of A. The chain grows by one flop
  and its inversion flips, because the flop has only a ``QN`` output. The scan
  shift simulation traces the chains from the netlist and follows both.
- Data. ``D`` takes the output of the new logic. The flops have no reset, so
  a synchronous reset of the new register is logic in front of ``D``.

The hold slack of the new scan link is read from the patch stage's report.
Where it misses, a spare buffer of the same island is put into the link.

An example for one spare flop of island 31, cut in between flops A and B of
a chain whose link is net ``LINK``:

.. code-block:: text

   connect  spare_031_flop0/CLK  LEAF
   connect  spare_031_flop0/SE   SCAN_ENABLE_AT_A
   connect  spare_031_flop0/SI   LINK
   net      eco_scan_031
   connect  spare_031_flop0/QN   eco_scan_031
   move     B/SI  LINK  eco_scan_031
   connect  spare_031_flop0/D    NEW_LOGIC

14.8 Rebuilding the base layout
-------------------------------

A patched layout is built from the base layout, which is never committed.
The base layout is therefore rebuilt from committed files alone: the RTL in
``rtl/``, the synthesis script and the flow scripts stay as they were at the
release of the base layers, and synthesis gives the same netlist byte for
byte, so make rebuilds the same base database. The RTL change of each ECO is
a patch in ``eco/`` that make applies to a copy, never to ``rtl/``.

Where a later release takes the change into ``rtl/`` for new base layers, a
release that still ships the patched layout is rebuilt from its own commit:
the base RTL is taken from the release commit in a work tree of its own
(``git worktree add``), where ``make layout`` builds the base database and
the ECO patch and its sign-off run on it, from the files of that release. No
netlist or database is committed at any step.

15 BEAM_GROUP Range ECO
=======================

15.1 Function change
--------------------

The rule (BEAM_GROUP + 1) x BEAMS > 32 is meant to refuse a beam group
beyond the stream, but the base layers hold BEAM_GROUP in three bits. A
write of 8 to 15 keeps bits 2:0, and APPLY takes a group inside the stream
with OKAY, so firmware that computes the group from a beam number from 64 up
(8 beams) or from 32 up (4 beams) measures the wrong beams without an error.
Release 1.6 fixes this in metal on the base layers of release 1.5 (layouts
r24 and b4_6) in both blocks. The fix is the ECO ``beam_group_range``, kept
in ``eco/beam_group_range/``.

BEAM_GROUP becomes a 4-bit field. Bit 3 is held in one new register of the
register file, ``u_ahb.beam_group_high``, which the fabric reset clears and
a write to BEAM_GROUP loads with ``ahb_wdata[3]``. Like every other field,
bit 3 has a data-phase view, so an APPLY or a read directly behind the write
sees the written value. The legal-set check gains the term "bit 3 of the
view is 0", and a read of BEAM_GROUP returns the view in bit 3. Bits 31:4 of
a write are ignored as in every other field, so a write of 16 or more wraps
modulo 16. APPLY answers ERROR for 4 to 15 in ``sorrel_bpe`` and for 8 to 15
in ``sorrel_bpe_b4``. The holding set, the crossing and the compute side keep
three bits, since every set that APPLY takes has bit 3 clear. Nothing in
``clk`` changes, and the compute reset leaves the new register alone. The
interface specification, section 5.1, describes the released function and
the behaviour of the base layers' RTL.

The table lists the files of the ECO.

===============================  ==============================================
File                             Content
===============================  ==============================================
``rtl.patch``                    The new register, its write, its read and the
                                 term of the legal-set check in ``bpe_ahb.sv``
``model.patch``                  BEAM_GROUP as a 4-bit field in the model, and
                                 the model tests of the legal groups
``bench.patch``                  The two checks of the 3-bit field, changed to
                                 the new rule, and the new cases
``sorrel_bpe.patch``             Spare patch of layout r24
``sorrel_bpe_b4.patch``          Spare patch of layout b4_6
===============================  ==============================================

15.2 Reference netlist
----------------------

``make fix-source`` applies the three source patches to a copy of ``rtl/``,
``tb/`` and ``model/`` in ``BUILD/eco/beam_group_range/src`` and writes the
copy's design description. ``make fix-synth`` synthesizes the copy with the
unchanged synthesis script into the reference netlist of the ECO,
``BUILD/eco/beam_group_range/synth/BLOCK.v``. ``BUILD`` is ``build`` for
``sorrel_bpe`` and ``build/sorrel_bpe_b4`` for the derivative.

Against the base netlist, the reference netlist has one register more,
``u_ahb.beam_group_high``, and the next state of four registers changes. The
table gives the changed cones, which follow from the RTL patch. The legal-set
check also feeds ``write_phase`` and the read data enable, but both exclude a
write to APPLY, so their next state is unchanged.

===============================  ==============================================
Register                         Change
===============================  ==============================================
``u_ahb.beam_group_high``        New: ``hresetn`` AND (write to BEAM_GROUP in
                                 its data phase ? ``ahb_wdata[3]`` : itself)
``u_ahb.apply_phase``            APPLY is refused when the view of bit 3 is 1
``u_ahb.ahb_readyout``           As ``apply_phase``
``u_ahb.ahb_resp``               As ``apply_phase``
``u_ahb.ahb_rdata[3]``           Reads the view of bit 3 at address 0x00C
===============================  ==============================================

15.3 Mapping onto spares
------------------------

No tool computes the spare patch. The cones of section 15.2 are built on the
nets of the routed base that carry their inputs, found in the base netlist:
the write strobe of BEAM_GROUP and its inverse (the select of the existing
bits' multiplexers), ``ahb_wdata[3]`` after its input buffer, the inverted
fabric reset, the output of the OR gate that collects the other terms of the
legal-set check for APPLY, the address decode of index 3, the read data
enable, and the next value of ``ahb_rdata[3]``. Three facts keep the cones
small:

- The SDFH spare has only ``QN``. The register stores bit 3, so ``QN`` carries
  its inverse, and an inverter gives the bit itself to the multiplexer.
- The multiplexer of the data-phase view is one AOI22, which gives the
  inverted view. An inverter gives the view itself.
- BEAM_GROUP reads 0 in bit 3 in the base, so the next value of
  ``ahb_rdata[3]`` and the new read term are never 1 together, and the term
  is added with an XOR (with its inverse by an XNOR in the derivative).

Each block takes the island nearest to the BEAM_GROUP register, which lies
within 2 um of the centre of the register file's cones (island 074 in r24,
058 in b4_6), and the next islands for the rest (058 in r24, 8 um from
island 074, and 031 and 038 in b4_6, 12 and 16 um from island 058). The derivative needs four NAND2.
With both NAND2 of islands 058 and 038 in use, 11 cells lay up to 19.2 um
from a free NAND2, so one NAND2 is taken from island 031 and every placed
cell keeps a free spare of each type within 18 um. The tables give the
spares that each patch uses.

===================  ==============================  =================================
Spare (r24)          Function                        Output
===================  ==============================  =================================
``spare_074_flop0``  Bit 3 register                  ``eco_beam_group_high_n`` (QN)
``spare_074_inv0``   Bit 3                           ``eco_beam_group_high``
``spare_074_aoi``    Inverted view of bit 3          ``eco_beam_group_next_n``
``spare_074_inv1``   View of bit 3                   ``eco_beam_group_next``
``spare_074_nor0``   Synchronous reset, register D   ``eco_beam_group_d``
``spare_058_inv0``   Inverted other legal terms      ``eco_legal_other_n``
``spare_058_nand0``  Legal terms with bit 3          ``eco_legal_refuse``
``spare_074_nand0``  Index 3 decode with the view    ``eco_read_select_n``
``spare_074_nand1``  Read enable, address bit 5 low  ``eco_read_enable_n``
``spare_074_nor1``   Read term                       ``eco_read_term``
``spare_074_xor``    Next ``ahb_rdata[3]``           ``eco_read_d``
===================  ==============================  =================================

===================  ==============================  =================================
Spare (b4_6)         Function                        Output
===================  ==============================  =================================
``spare_058_flop0``  Bit 3 register                  ``eco_beam_group_high_n`` (QN)
``spare_058_inv0``   Bit 3                           ``eco_beam_group_high``
``spare_058_aoi``    Inverted view of bit 3          ``eco_beam_group_next_n``
``spare_058_inv1``   View of bit 3                   ``eco_beam_group_next``
``spare_058_nor0``   Synchronous reset, register D   ``eco_beam_group_d``
``spare_038_inv0``   Inverted other legal terms      ``eco_legal_other_n``
``spare_038_nand0``  Legal terms with bit 3          ``eco_legal_refuse``
``spare_058_nand0``  Address bits 3:2 with the view  ``eco_read_select_n``
``spare_031_nand0``  Address bits 5:4 low            ``eco_read_address_n``
``spare_058_nor1``   Index 3 with the view           ``eco_read_select``
``spare_058_nand1``  Inverted read term              ``eco_read_term_n``
``spare_058_xnor``   Next ``ahb_rdata[3]``           ``eco_read_d``
===================  ==============================  =================================

Three load pins move in each block: the scan input of the register behind
the new one, the legal-set input of the APPLY term (B2 of an AO221 in r24, A2
of an OA21 in b4_6) and the D input of ``ahb_rdata[3]``. The equivalence
check of the sign-off proves the patched layout equal to the reference
netlist, so the mapping needs no proof of its own.

15.4 New register
-----------------

The BEAM_GROUP bits lie on two ``hclk`` leaves in each block. The new
register takes the leaf of two of the three bits (``clknet_leaf_4_hclk`` in
r24, bits 0 and 2, and ``clknet_leaf_13_hclk`` in b4_6, bits 0 and 1). The
``hclk`` registers have no clock gate, so the write enable lives in the D
logic, as for the other bits, and the synchronous reset is the NOR with the
inverted fabric reset. The register is cut into chain 15, which holds the
``hclk`` registers, in front of ``u_ahb.cfg[79]`` (BEAM_GROUP bit 0): behind
``u_ahb.cfg[81]`` (position 96 of 302) in r24 and behind ``u_ahb.cfg[17]``
(position 221 of 302) in b4_6. Its ``SE`` takes the scan enable net of the
register behind it. Chain 15 grows to 303 flops and its inversion flips. A
``clk`` chain would put an ``hclk`` flop behind a crossing whose shift hold
is not timed.

15.5 Timing of the joined paths
-------------------------------

The new term joins the address-phase check of APPLY, which starts at
``ahb_wdata`` in the data phase of the preceding write (1.375 ns input delay
of the 2.5 ns period) and ends at the response registers. The read path of
bit 3 ends at ``ahb_rdata[3]``. ``make fix-paths`` reads these paths with
each layout's own extraction, setup in func at SS on the base and on the ECO
layout, and hold in func and shift at FF on the ECO layout
(``scripts/eco_paths.tcl``). The table gives the slacks in ps, as the flow's
timer reads them (the sign-off figures are in section 15.6). The base
figures of r24 were read before its islands were chosen, and those of b4_6
before its patch stage ran. With over 500 ps to spare in both, any island
next to the register file serves.

==============================================  ========  ========  ========  ========
Path                                            r24       ECO       b4_6      ECO
==============================================  ========  ========  ========  ========
``ahb_wdata`` to the response registers, SS     +528.9    +480.1    +603.5    +549.9
``ahb_wdata[3]`` to the response registers, SS  +596.3    +541.8    +623.5    +549.9
Read data bit 3, SS                             +513.8    +399.4    +534.2    +405.7
New register D, SS                                        +930.1              +929.6
New register D, hold at FF                                +21.9               +24.3
Scan link into the new register, hold at FF               +18.9               +18.2
Scan link behind it, hold at FF                           +20.6               +21.0
==============================================  ========  ========  ========  ========

The hold slacks are the same in func and in shift, since neither the period
nor the scan enable enters them.

15.6 Sign-off of the ECO layouts
--------------------------------

Each block has an ECO configuration, ``signoff/sorrel_bpe_beam_group_range.toml``
and ``signoff/sorrel_bpe_b4_beam_group_range.toml``. It includes the block's
locked limits, takes the design description, bench and model of the patched
copy and the reference netlist as the synthesized netlist, and keeps the
block's modes, scan, crossing and unread-input entries. Its frozen section
starts from the base layout's DEF and keeps the base layers, pins, ports and
outline. The base layers check compares cells, masters and places, not
connections, so the added clock sink and the new order of chain 15 need no
exception, and none is listed. The goals of the ECO are no cell added,
removed, moved or resized, and at most as many rerouted nets as the spare
patch names (30 in r24e1, 32 in b4_6e1). The patch names every net whose
wires the stage destroys, the router's neighbours included, and the frozen
check counts the nets whose wires differ. A named neighbour that comes back
on its old tracks is not counted, so the count can be lower.

The project's own checks run on the ECO layouts with ``make fix-checks``:
every check of ``make checks`` with the patched design description, the
spare check with the patch (the spares that the patch connects may be in
use, and every other spare must be tied and open), and the four-state run on
the patched RTL. ``make test-fix-spares`` drops the connections of one used
spare from a copy of the patch, which must fail, and ``make
test-fix-four-state`` leaves the new register without its reset, which must
leave the read of BEAM_GROUP unknown. The base configurations keep judging
r24 and b4_6 with the locked bench.

15.7 Rebuilding the base and the ECO layouts
--------------------------------------------

Release 1.6 rebuilds from its own commit, where the base layouts come from
``rtl/``, the synthesis script and the flow scripts of release 1.5 (section
14.8) and the ECO layouts from the base databases and the committed patches
(``make fix-source``, ``make fix-synth``, ``make fix-layout``). From release
1.7 on, ``rtl/``, ``model/`` and the testbench hold the three patches of
``eco/beam_group_range/`` as they stand, and both blocks synthesize with the
unchanged script to the ECO's reference netlists of release 1.6, byte for
byte. The folder stays as the record of release 1.6, and ``make signoff``
no longer applies it. The metal-only ECO stage (section 14.5) and its
rehearsal patch run on the new base layouts.

16 Speed Grade ``sorrel_bpe_1g25``
==================================

16.1 Design
-----------

The speed grade ``sorrel_bpe_1g25`` is ``sorrel_bpe`` for an SoC bin whose
compute clock runs at 1.25 GHz. It drops into the place of ``sorrel_bpe`` in
the same row of four, so it keeps the macro name, the outline (die 187.7 x
236.3 um, 44,345.2 um\ :sup:`2`), the pins with their shapes, layers, edges
and order, the supply pins, the ports, the registers, the ID value 0x5B9E0908,
the function and every cycle count at the ports but the own list, which is
ready two cycles later (section 16.4). Only ``clk`` is faster. Every copy of a
row runs on one clock, so a row is built of one grade. Its views share the
macro name with those of ``sorrel_bpe`` and must never be mixed in one netlist
or library set (Sorrel-BPE Integration Notes).

The top module stays ``sorrel_bpe``. The design description
``design_1g25.json`` sets the clk period to 800 ps and adds the design define
``BPE_PIPELINE_1G25``, which ``rtl/bpe_core.sv`` turns into the parameter
``PIPELINE_1G25`` of the control, the lanes and the power unit. Without the
define the RTL gives the 1.125 GHz pipeline, and the netlists of
``sorrel_bpe`` and ``sorrel_bpe_b4`` are unchanged. The limits are
``signoff/sorrel_bpe_1g25.limits.toml``, those of ``sorrel_bpe`` with the
period and the stream and report budgets of section 16.2.

16.2 Clocks and port budgets
----------------------------

The level's design description holds the one period setting, and the
constraints derive every figure that follows from it (``constraints/
period.tcl``). The table gives the figures at both settings. ``hclk``, scan
shift and the AHB-Lite budgets do not change.

=====================================  ==============  ==============
Figure                                 ``sorrel_bpe``  Speed grade
=====================================  ==============  ==============
``clk`` period in ``func``             888.8 ps        800 ps
``stream_*``, ``report_*`` in and out  444 ps          400 ps
Scan chains 0 to 14, ``rst_n``         444.4 ps        400 ps
Crossing and ``rst_n`` bound           888.8 ps        800 ps
Crossing bound in ``shift``            888.8 ps        800 ps
``ahb_*``, ``hresetn``                 1,375 ps        1,375 ps
Scan chain 15                          1,250 ps        1,250 ps
``hclk``, ``shift`` clocks             2.5 ns, 10 ns   2.5 ns, 10 ns
=====================================  ==============  ==============

The stream and report budgets are half the period in whole ps, the figures
of the limits. Each side of an abutted edge keeps half the period, so the
stream input has (800 - 400 - 27 - 10) / 1.05 = 346 ps to its west register
and the east register 800 - 400 - 27 = 373 ps to its pin.

16.3 Pipeline
-------------

At 800 ps every ``clk`` path loses 88.8 ps. A placed trial of the 1.125 GHz
pipeline at 800 ps (t1, ``runs/speed_grade_1_7.rst``) met setup at SS after
placement, with ideal clocks, by 35.9 ps on a lane's comb sum and 38.0 ps in
the power unit's squarer rows, less than 5% of the period (40 ps). The
define adds these stages, and the trial with them (t2) placed at 44.4 ps,
with its worst path in the merge and the power unit at 88.1 ps.

===============  ==================================================  ========
Unit             Change                                              Flops
===============  ==================================================  ========
Lanes            A register stage ahead of the descrambling and      154 and
                 despreading adders: the descrambled choice with     one gate
                 its negation, the carries in, and the comb sum      per lane
                 read one cycle early with ``first`` applied. Each
                 comb's write follows its load by one cycle.
Control          PRB end and its tags one cycle later, so that the   10
                 store reads final lane sums
Power unit       Five stages instead of four: I\ :sup:`2` and        687
                 Q\ :sup:`2` as two 12-row trees, a 4-to-2 stage
                 with the low 12 bits added, then the energy sum
===============  ==================================================  ========

The early read needs no bypass, because consecutive samples of a lane
alternate combs and a comb repeats only at a PRB start, where ``first``
clears the sum. The accumulator, the slot end, the ranking and the merge
follow valid and tag bits, so none depends on the deeper lane or power
unit. The merge already takes up to 6 cycles of its 6, so it has no added
stage. Synthesis of the speed grade holds 15,977 registers against 14,048
(1,929 more) and 50,980 cells against 49,728 for the 1.125 GHz pipeline at
800 ps.

16.4 Latencies
--------------

The speed grade keeps every figure of section 4.2 in cycles but R, which is
two cycles later (one in the lanes and one in the power unit). The table
gives the figures that the testbench measures on both settings, in cycles
and in ns.

==========================  ====================  ====================
Figure                      888.8 ps              800 ps
==========================  ====================  ====================
Stream pass-through         2 cycles, 1.78 ns     2 cycles, 1.60 ns
DMRS symbol                 3,276 cycles,         3,276 cycles,
                            2.91 us               2.62 us
Own list ready (R)          95 cycles, 84.4 ns    97 cycles, 77.6 ns
Merged report word          5 cycles (6 at        5 cycles (6 at
                            worst), 5.3 ns        worst), 4.8 ns
==========================  ====================  ====================

A row's report timeouts and HEAD timing count cycles, and R stays below 128,
so a row of speed grades behaves at the ports as a row of ``sorrel_bpe`` on
a faster clock, two cycles later.

16.5 Resets
-----------

The rule of section 9.2 holds at 800 ps: ``rst_n`` low for at least 16
``clk`` cycles (12.8 ns) and 4 ``hclk`` cycles. The derivation there gives 11
cycles at 800 ps, and the reset phase sweep passes with 16 cycles at every
phase of ``hclk`` against ``clk``. The handshake is unchanged.

16.6 Floorplan, clock and power
-------------------------------

The outline, the SRAM row, the pin script, the regions and the power grid
are those of ``sorrel_bpe`` (section 11), and ``flow/sorrel_bpe_1g25.tcl``
changes none of them. Sign-off holds the speed grade's pins, pin order,
ports and outline to the ``sorrel_bpe`` layout of the same release, which
make builds first, and an own check holds its hand-off abstract to that of
``sorrel_bpe``. The clock aims stay: insertion delay 350 ps, skew 80 ps and
pin slew 60 ps at SS, and the port registers within 5% of the period (40
ps) of their mean arrival at SS, TT and FF.

Power on the workload at TT was planned at about 55 mW, 1.11 times the
47.97 mW of r24 plus the added flops, within the 100 mW plan, and the static
IR drop at 3% per rail. SLVT cells may be at most 35% of the cells. The cell
count was estimated at about 61,000 as placed, under the ceiling of
100,000. The figures of the layout are in the README.
