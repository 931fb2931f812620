.. ============================================================================
.. synthesis_first.rst : first full synthesis and the BEAMS choice
.. ============================================================================

==========================================
Run syn1: First Full Synthesis at BEAMS 8
==========================================

1 Result
========

The whole RTL at ``BEAMS`` = 8 was synthesized at the SS corner with LVT as the
main flavour, every register kept and the instantiated clock gates kept. The
design has 66,910 cells, of which 14,235 are flops, 72 are clock gates and 9 are
SRAMs. The area is 22,225 um2, and 12,383 um2 of it is SRAM. SLVT is 10.7% of
the standard cells. The RTL with the reset bypass cell (run syn2) gives 65,851
cells and 22,114 um2.

The cell count per unit is given below against the planned count.

================= ============ ============
Unit              Cells        Planned
================= ============ ============
Stream pipe       4,433        2,352
Beam select       1,597        1,056
Control           738          1,200
Sequence          4,669        3,160
Lanes (8)         15,220       10,800
Store             2,851        3,800
Power unit        10,472       9,000
Accumulator       9,094        4,972
Slot end          8,628        2,400
Ranker            4,110        4,000
Merge             7,796        4,100
Registers         1,954        2,300
================= ============ ============

2 Cause of the excess
=====================

The flops match the plan (14,235 against 14,400), so the excess lies in the
logic. ASAP7's scan flops have only an inverted output, and the synthesis keeps
each register's polarity so that equivalence holds register by register. That
costs 11,233 inverters. The slot end has eight radix-4 dividers, which keep the
own list within 50 cycles, and the accumulator's 34-bit and 37-bit adders with
their 8:1 read multiplexers are larger than planned. The merge holds two 124-bit
8:1 multiplexers and sixteen comparators.

3 Choice of BEAMS
=================

The same RTL was synthesized at every legal ``BEAMS`` value.

====== ================ ======= =======
BEAMS  Cells            Flops   SRAMs
====== ================ ======= =======
4      52,912           11,251  5
5      55,924           11,997  6
6      59,322           12,743  7
7      62,768           13,489  8
8      66,010           14,235  9
====== ================ ======= =======

Even 4 beams is above the planned 50,000 cells, and it would give five SRAMs
against the nine that the block must hold. ``BEAMS`` therefore stays at 8. The
planned 50,000 cells is missed by about 32% at synthesis and by about 75% as
placed (about 87,500 cells after scan, hold repair and the clock tree, run r7).
The locked ceiling of 100,000 cells holds. This stands as an open item.
