==============================
Sorrel-BPE Release Notes
==============================

1 Release 1.0
=============

Release 1.0 hands ``sorrel_bpe`` to chip integration. The block is the uplink
DMRS beam power estimator at 1.125 GHz, with eight beams per copy, nine
256x128 SRAMs and an AHB-Lite register file at 400 MHz, and four copies abut
in one row. The release is commit ``8d35492``. Its layout is run r21, built
by ``make layout`` in the frozen outline, and the whole sign-off run on it gave
SIGNOFF PASS. A clean clone of the release commit rebuilt the same layout,
passed the whole sign-off and the block's own checks, and wrote the same
hand-off. The RTL is the one frozen at commit ``a7955f4``.

2 Content
=========

``make handoff`` writes the hand-off into ``build/handoff``, and its MANIFEST
lists each file with its checksum and size. The table gives the files.

=============================================  ==============================================
File                                           Content
=============================================  ==============================================
``sorrel_bpe.gds``                             Layout, cells merged from the kit's GDS
``sorrel_bpe.lef``                             Abstract with pins and obstructions
``sorrel_bpe.v``                               Routed netlist with the scan chains
``sorrel_bpe.spef``                            Parasitics of the routed block
``sorrel_bpe_ss.lib`` and two more             Timing models at SS, TT and FF, each written in a
                                               session of its own
``sorrel_bpe_func_ss.sdc`` and five more       Func and shift constraints at SS, TT and FF, with
                                               the port delays resolved
``sorrel_bpe_models.rpt``                      Model check, per corner
``sorrel_bpe_pair.rpt``, ``_pair_paths.rpt``   Abutted pair, summary and worst paths
``sorrel_bpe_sdc_check.rpt``                   Hand-off constraints against the block's own
``MANIFEST``                                   Checksums, written by ``scripts/manifest.py``
=============================================  ==============================================

The Sorrel-BPE Specification, the Sorrel-BPE Interface Specification and the
Sorrel-BPE Integration Notes describe the block, its ports and registers, and
its use in the row.

3 Changes Since Layout r8
=========================

The table lists the changes of this release against layout r8, the first
layout that passed sign-off. The RTL did not change.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
Outline frozen in the flow             Die 187.704 x 236.250 um whatever the netlist; the
                                       floorplan check fails on any other die
Clock-pin slew limit in the            Clock drivers sized until every clock pin is under
constraints                            60 ps at SS, TT and FF in both modes
Hold repair without padding            Hold cells from 4,243 to 497
Delay cells as stream port buffers     One cell a port where a buffer and a hold cell stood
Clock branch for the port registers    West port registers clocked ahead of the mean
Second routed repair round             SRAM write data keeps its hold margin after rerouting
Bench steps for DMRS_LAST              The one mutant that lived is caught; 100% of mutants
Stand-alone hand-off constraints       One SDC per mode and corner, checked within 1 ps
Pair and model reports in the          Worst edge paths, models and flat, per corner
hand-off
=====================================  ========================================================

4 Figures
=========

The table gives the main figures of the whole sign-off run on r21 and of the
block's own checks on it.

=========================================  ==================================
Figure                                     r21
=========================================  ==================================
Setup slack, func, SS / TT / FF            +26.2 / +172.9 / +226.9 ps
Hold slack, func, SS / TT / FF             +14.3 / +14.9 / +6.3 ps
Setup / hold slack, shift                  +201.7 ps at SS / +6.3 ps at FF
Clock insertion, ``clk``, SS / TT / FF     328.7 / 248.6 / 203.1 ps
Clock skew, ``clk``, SS / TT / FF          55.4 / 45.2 / 39.5 ps
Clock-pin slew, SS / TT / FF               54.7 / 42.7 / 42.3 ps
Power, workload at TT                      75.2 mW (estimate)
Static IR drop, VDD / VSS                  0.52% / 0.65% (estimate)
Model check, SS / TT / FF                  0.51 / 0.35 / 0.34 ps
Abutted pair, setup at SS / hold at FF     +456.3 / +76.5 ps (models)
Stream pass-through                        2 cycles
Own list ready / merge per west word       50 cycles / 5 to 6 cycles
Coverage, lines and branches               100% / 100%
Mutants, all / control                     100% / 100%
Cells, synthesized / placed                65,842 / 75,584
SLVT share                                 3.6%
Die                                        187.704 x 236.250 um (44,345.1 um2)
=========================================  ==================================

5 Open Items
============

The items below stay open in this release, each with its cause.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Cell count 51% above the planned       QN-only scan flops need 11,233 inverters, and the slot
50,000 (``placed_cells`` in            end, accumulator and merge came out larger than
``signoff/pending``)                   planned; BEAMS stays 8 for the nine SRAMs
SRAM timing, power and IR are          The SRAM has a typical-only view; the worst hold path
estimates                              at FF (+6.3 ps) ends on an SRAM write-data pin
DRC on a sample of windows             The sign-off DRC checks 92 of 456 windows a run; four
                                       further seeds ran on r21 and passed, and the windows
                                       that the draws share are not known
x of the RTL taken as free             The equivalence job compares with don't-care x
Narrowing logic repeats in shape       The lane and power units were frozen before the
                                       logic could be folded
=====================================  ========================================================
