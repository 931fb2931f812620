.. ============================================================================
.. spares_1_5.rst : spare islands of layouts r24 and b4_6
.. ============================================================================

========================================
Spare Islands of Layouts r24 and b4_6
========================================

1 Islands
=========

The place stage puts the spare islands of the Sorrel-BPE Specification,
section 14, into both blocks after the scan stitch and its incremental
placement (``flow/spare_islands.tcl``). Each island holds 16 cells in two
rows of 5.35 um. The grid pitch is 22 um at most over the logic above the
SRAM row and 15 um in the derivative's columns beside it. The spare check
(``make check-spares``) gives the figures of the table on the final layouts.

============================  ==================  ==================
Figure                        r24                 b4_6
============================  ==================  ==================
Islands                       75                  59
Grid pitch, x by y            20.5 x 20.7 um      20.6 x 18.9 um,
                                                  15 um beside the row
Spare cells                   1,200               944
Spare cell area               176.1 um\ :sup:`2`  138.5 um\ :sup:`2`
Share of the cell area        1.73%               1.64%
Spare leakage at TT           0.73 uW             0.58 uW
Worst distance to a spare     15.5 um (BUF),      15.4 um (INV),
of one type, centres          limit 18 um         limit 18 um
Worst Manhattan distance      21.9 um             21.6 um
Island in the west and east   072 and 073         049 and 057
register columns
Island in the register file   074 (extra, at its  058 (extra, at its
(``u_ahb``)                   centre)             centre)
Islands in the report chain   13                  19
(``u_merge``)
============================  ==================  ==================

The plan expected about 80 islands in ``sorrel_bpe`` and about 50 in the
derivative. The derivative holds 59, because the columns beside its SRAM row
need a pitch of 15 um to keep every cell there within 18 um of a spare: at
19 um (trial l1) eight spare types lay up to 19.7 um from cells beside the
row halo. ``sorrel_bpe`` holds 75, nine grid columns by eight rows, one
island in each register column and one at the centre of the register file.

Every island passes the check: its 16 cells are fixed, every input (scan
input, scan enable and clock included) is on a tie net driven by a tie cell
of its own island, every output is open, and no spare flop is on a scan
chain or the clock tree. The RTL, the synthesized netlists and the equivalence
check see none of them, and the sign-off's equivalence, structure and
crossings checks passed on both layouts with them.

2 Figures Against Release 1.4
=============================

The table compares the layouts with those of release 1.4. Cells are counted
as placed standard cells, with taps, fill, decap and SRAMs left out, which
is the count that the sign-off gives as placed cells.

======================================  ===========  ===========  ===========  ===========
Figure                                  r23          r24          b4_5         b4_6
======================================  ===========  ===========  ===========  ===========
Placed cells with spares                58,194       59,574       49,858       50,909
Placed cells without spares             58,194       58,374       49,858       49,965
Cell area (sign-off), um\ :sup:`2`      9,955.3      10,167.2     8,278.7      8,447.8
Spare cell area, um\ :sup:`2`           --           176.1        --           138.5
Utilization, cells and SRAMs            52.51%       53.00%       58.16%       58.81%
Utilization without spares              --           52.59%       --           58.28%
Power on the workload at TT, mW         47.92        47.97        34.27        34.45
Spare cells, power at TT, mW            --           0.001        --           0.001
======================================  ===========  ===========  ===========  ===========

The power of the spare cells on the workload at TT is their leakage alone,
0.001 mW in each block by ``make power-classes`` on the whole sign-off runs,
since nothing switches in them. The cell area grew by 211.9 um\ :sup:`2` in
r24 and 169.1 um\ :sup:`2` in b4_6, of which the spares are 176.1 and 138.5
um\ :sup:`2`. The rest is the difference in hold and repair cells between the
layouts (700 hold cells against 514 in r23, 564 against 993 in b4_5).

3 Checks That Learned the Prefix
================================

The project's own checks read every register and every cell, so three of
them now take spares by their prefix. The clock-tree check leaves out a
register clock pin on its own island's tie net, 225 in r24 and 177 in b4_6,
and still fails on any other pin that no clock reaches. ``make
test-clock-tree-spares`` moves the clock of a register-file flop onto
``spare_000_lo`` and the check must report that flop and no spare. The cell
and power classes have a class of spare cells by name, and ``make
test-spare-classes`` renames ``spare_000_nand0``, which must stop both at a
gate that feeds nothing. The hold-cell count leaves spare flops out of the
clock branches and counts only drivers that have a load. The scan shift,
four-state, SLVT, gate-enable, SRAM-hold and floorplan checks were not
changed, and pass on both layouts.

``make test-spares`` derives three bad copies of a final layout at test
time: a spare NAND2 input on ``hresetn``, a spare inverter output driving
``hresetn``, and the middle island taken out of the DEF and netlist. The
check fails on each with its own message.

4 Not Checked
=============

The spare leakage is the check's own sum over the Liberty leakage of each
cell at TT with its inputs at their tie levels. The spare check runs on
base layouts only: on a patched layout the spares that the patch uses are in
use by design, and the check was not run on the rehearsal layouts.
