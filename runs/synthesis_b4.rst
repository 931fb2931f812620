.. ============================================================================
.. synthesis_b4.rst : trial synthesis of the derivative sorrel_bpe_b4
.. ============================================================================

================================================
Run syn_b4: Trial Synthesis of sorrel_bpe_b4
================================================

1 Result
========

The derivative's top, written from ``sorrel_bpe.sv`` with ``BEAMS`` = 4, was
synthesized by ``make BLOCK=sorrel_bpe_b4 synth`` with the synthesis script
and settings of ``sorrel_bpe`` at the SS corner. The netlist has 41,546
standard cells and 5 SRAMs, 11,103 registers, and 6,638 um\ :sup:`2` of cell
area besides 7,022 um\ :sup:`2` of SRAM. Synthesis estimated the clock as
missed by 8 ps with its layout estimate, at a lane control register that
fans out to the lanes' comb sums. The layout met it (``runs/layout_b4.rst``).
The equivalence of the netlist with the RTL (``make BLOCK=sorrel_bpe_b4
equivalence``) passed, and that of the placed netlist with the scan chains
(``equivalence-layout``) passed in the CI run on commit ``99cd5e4``.

The script now takes the top module from the make include. With that change,
``sorrel_bpe`` was synthesized again and its netlist equals that of r23 byte
for byte (``552836...``), so the released block is unchanged.

2 Count Against the Plan
========================

The plan scaled the cell count of ``sorrel_bpe`` by 0.80, the ratio of the
first synthesis at 4 and 8 beams, to about 39,700 cells synthesized and about
46,000 placed. The table counts the trial synthesis and the sign-off run on
layout b4_5 against it.

======================  ============  ================  ============
Count                   Plan          Run               Over plan
======================  ============  ================  ============
Cells, synthesized      about 39,700  41,546 (syn_b4)   5%
Cells, placed           about 46,000  49,858 (b4_5)     8%
Ceiling                 92,000        locked limits
======================  ============  ================  ============

The ratio to ``sorrel_bpe`` is 0.84 rather than 0.80. Releases 1.1 and 1.2
shrank the parts that scale with the beams (one divider shared by the beams
in the slot end, the lane sums narrowed once behind the store), so the units
that do not scale are now a larger share of the block. The table gives the
cells of each class and unit in both netlists, from ``make cell-classes``.

=========================  ============  ============  =======
Class or unit              sorrel_bpe    syn_b4        Ratio
=========================  ============  ============  =======
Flops and clock gates      14,128        11,156        0.79
Register polarity          4,949         4,280         0.86
Beam select                527           521           0.99
Control                    337           339           1.01
Sequence                   2,866         2,876         1.00
Lanes                      4,546         2,308         0.51
Store                      2,367         1,765         0.75
Power unit                 8,305         8,192         0.99
Accumulator                3,792         3,081         0.81
Slot end                   2,019         1,464         0.73
Ranker                     2,096         2,035         0.97
Merge                      2,693         2,609         0.97
Registers                  909           902           0.99
Ties and stream pipe       18            18            1.00
Standard cells             49,552        41,546        0.84
=========================  ============  ============  =======

The specification's estimate is corrected to about 41,500 cells synthesized
and about 50,000 placed. The layout adds 20% to the synthesized count, as it
does to ``sorrel_bpe`` (17%): the clock tree, port
and repair buffers, and hold cells.
