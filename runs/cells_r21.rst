.. ============================================================================
.. cells_r21.rst : cells of layout r21 and of its netlist by class
.. ============================================================================

==================================
Run r21: Cells and Area by Class
==================================

1 Run
=====

The routed netlist of layout r21 and the synthesized netlist that r21 was
built from (syn2) were counted by class with these two commands::

   make cell-classes LAYOUT_DIR=build/layout_r21 CELLS_RUN=r21 \
     CELLS_POWER_REPORT=build/signoff/full/report.json
   make cell-classes CELLS_NETLIST=build/synth/sorrel_bpe.v CELLS_RUN=syn2

Cells are counted as the sign-off command counts placed cells, so fill, decap
and tap cells are left out and the nine SRAMs stand in a row of their own.
Area is the LEF size of each master. r21 gives 75,584 cells and 11,663.65 um2,
exactly the placed cells and cell area of the whole sign-off run on r21. The
synthesized netlist gives 65,842 cells, which include 17 tie cells (16 on the
scan outputs and one on constant register inputs). With the SRAMs these are
the 65,851 cells that synthesis reports.

2 Classes
=========

Flops, clock gates, SRAMs and tie cells are found by their masters, since the
placement's repair names the tie cells that it adds after their loads. An
inverter or buffer whose input comes from a flop's QN, directly or through
repair and hold buffers only, restores the register's polarity. The cells
that the layout flow inserts keep their names when they are resized, so they
are classed by name, as the table below gives.

================ ================================================ ========
Class            Names in r21                                     Cells
================ ================================================ ========
Clock tree       ``clk_root``, ``clk_trunk_*``, ``clkbuf_*``,     1,032
                 ``clkbuf_leaf_*``, ``clk_delay_buf_*``,
                 ``clk_sram_buf_*``
Port buffers     ``inputN``, ``outputN``                          2,464
Repair buffers   ``rebufferN``, ``load_slewN``                    6,121
Hold cells       ``holdN``                                        497
================ ================================================ ========

The clock tree step makes 1,176 of the input port buffers HB4 delay cells,
which keep their port buffer names.

Every other cell is logic and belongs to a unit. Units are found from the
instance names of the registers and SRAMs. The control unit holds
``u_core.u_ctrl`` and the compute reset synchronizer ``u_reset_sync``, and the
registers hold the AHB-Lite register file ``u_ahb`` and its crossing
``u_cfg_cdc``. A logic cell goes to the unit of the nearest register, clock
gate or SRAM input, or output port, in its fan-out. Where two units are equally
near, the one listed first in the table below is taken. The 1,667 logic cells
that the setup repair rebuilt (``remapN``) are counted this way too.

3 Results
=========

The table gives the cells and their area in um2 for both netlists.

========================== ======== ========== ======== ==========
Class                      syn2     syn2 area  r21      r21 area
========================== ======== ========== ======== ==========
Flops and clock gates      14,306   4,169.82   14,306   5,206.90
SRAMs (not in the total)   9        12,640.32  9        12,640.32
Register polarity          7,751    345.01     7,450    342.44
Logic, stream pipe         2        0.52       0        0.00
Logic, beam select         524      68.95      518      68.06
Logic, control             364      41.49      347      37.57
Logic, sequence            2,957    367.01     2,952    367.24
Logic, lanes               4,930    625.23     4,946    628.73
Logic, store               9,505    1,122.63   9,341    1,103.50
Logic, power unit          8,633    1,008.22   8,622    1,014.75
Logic, accumulator         3,938    447.29     3,975    453.07
Logic, slot end            7,049    801.32     7,025    797.83
Logic, ranker              2,184    296.63     2,275    308.56
Logic, merge               2,730    336.87     2,708    335.63
Logic, registers           952      98.98      959      99.81
Clock tree                 0        0.00       1,032    208.35
Port buffers               0        0.00       2,464    214.11
Repair buffers             0        0.00       6,121    442.36
Hold cells                 0        0.00       497      32.72
Tie cells                  17       0.74       46       2.01
Total                      65,842   9,730.72   75,584   11,663.65
========================== ======== ========== ======== ==========

The whole sign-off run on r21 gave 75.2 mW for the workload at TT in the
functional mode (75.16 mW, of which 46.56 mW is in the SRAMs). SLVT is 3.6% of
the cells of r21 and 9.7% of those of syn2.

The layout adds 9,742 cells to the synthesized netlist. Repair buffers are
most of them (6,121), then the port buffers, the clock tree and the hold
cells. The flops grow by 1,037 um2 because scan flops replace them. The logic
of each unit changes by less than 5%, the most in the control unit (-17
cells) and the ranker (+91 cells).

4 Caveats
=========

A unit here is what a cell feeds, not the module in which the RTL writes it,
so these rows do not compare with the synthesis record. The lanes' narrowing
to the stored word is combinational and ends at the store's holding registers,
so it counts in the store. In syn2, about 5,900 cells that count in the store
have their nearest register in the fan-in in the lanes, and about 3,700 that
count in the slot end have it in the accumulator. The attribution was not
checked against a hierarchical netlist.

The rebuffering of the setup repair put 757 of its inverters and buffers
directly on a QN output. They are counted as repair buffers, by name, and not
as register polarity.
