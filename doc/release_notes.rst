==============================
Sorrel-BPE Release Notes
==============================

1 Documents of Release 1.8
==========================

The specification, the interface specification and the integration notes of
release 1.8 were corrected where they disagreed with the design, and now state
ten behaviours that they left open. The RTL, the layouts, the hand-offs and
every figure are those of release 1.8. The table lists each item and where it
now stands.

=====================================  ========================================================
Item                                   Where and what
=====================================  ========================================================
Skipped first symbol left unpaired     Specification 8: counted SKIPPED only, not UNPAIRED
Speed grade's cycle counts             Specification 16.1 and 16.4, integration notes 13.1,
                                       README: every count at the ports but the own list,
                                       which is ready two cycles later
Status mirror across a compute reset   Interface 8.1: the cleared snapshot can arrive during
                                       the reset, and at most 40 ``clk`` plus 3 ``hclk``
                                       cycles after it
Unmerged and merged word due together  Specification 6.3, interface 8.2: the second word may
                                       leave one cycle late for each word of the other kind
                                       before it
Partner of a skipped first symbol      Specification 8: UNPAIRED only, also while READY is 0
HEAD outside a held list               Specification 6.2: HEAD of the back settings, clear
                                       after a compute reset until READY; integration notes
                                       2.1: the head's ``report_in_valid`` tied low
Head with ENABLE clear                 Specification 7.3: west words ignored
Take of the held set after a compute   Interface 5.2 and 8.1, integration notes 5.1: at the
reset                                  first slot start at which the compute side sees the
                                       request
Sample from which R counts             Specification 4.2: the 3,276th sample of the last DMRS
                                       symbol; extra samples do not move R
Events of skipped and dropped          Specification 8: SHORT only for a taken symbol, EXTRA
symbols, and at a take                 for every DMRS symbol while ENABLE is set, slot-end
                                       events whatever the next set
COMPUTE_RESET timing                   Interface 4, integration notes 5.2: follows the
                                       synchronized reset, 2 to 3 ``hclk`` cycles late
West word from R + T - 1 on            Specification 6.5, interface 8.2: merged when at the
                                       west pins at least 5 cycles before its port's word
                                       leaves, otherwise LATE with the port counted TIMEOUT
=====================================  ========================================================

2 Release 1.8
=============

Release 1.8 fixes three faults of the RTL that every level shares and lays
out all three levels again from it, with the flows of release 1.7. The
control now takes a symbol's DMRS flag from its first sample for every load
of the data path, so a source may set the flag on the first sample alone. A
second DMRS symbol that arrives in a slot that is already void, such as the
partner of a short first symbol, is counted but no longer enters the lanes
and the sums, where it overwrote the previous slot's sums while that slot's
end still read them. After a fabric reset the status copy waits for the
next snapshot, so the status fields read zero until then. The new layouts
are r26, b4_8 and g3 (``runs/rtl_faults_1_8.rst``, ``runs/signoff_1_8.rst``).

The whole sign-off runs with ``--record`` gave SIGNOFF PASS on r26 and b4_8,
28 checks each, and on g3, 29 checks with the frozen check that holds its
pins, pin order, ports and outline to r26. Every own check passed on all
three. r26 and b4_8 keep the pins and outlines of r25 and b4_7, so every
level stays a drop-in for its release 1.7 macro. A clean clone rebuilt the
three layouts byte for byte, gave SIGNOFF PASS with the record check at
every level and wrote the three hand-offs (``runs/release_1_8.rst``). The
sign-off DRC passed on four further seeds of windows on each layout.

3 Changes Since Release 1.7
===========================

The table lists the changes and what each gained.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
DMRS flag of a symbol                  Stage 1 loads (lane sample registers, sequence) follow
                                       the flag of the symbol's first sample; stage 0 loads on
                                       a flagged sample or one after a DMRS symbol
Second symbol of a void slot           Counted, kept out of the lanes, the store's reads, the
                                       power unit and the sums
Status copy after a fabric reset       Reads zero until the next snapshot; no copy meets a
                                       reload in flight
Own fault tests                        ``make faults test-faults``: the three faults and port
                                       7's ranking, each failing on a faulty copy of the RTL;
                                       part of the function checks
Proofs ``lane_ctrl``,                  Induction lemmas follow the samples that enter the
``lane_pipeline``                      lanes
New base layouts                       r26, b4_8 and g3, with new rehearsal patches; those of
                                       release 1.7 kept in ``eco/release_1_7/``
Speed grade's settings file            Its header says what it sets
=====================================  ========================================================

4 Figures
=========

The table gives the main figures of the three layouts from their whole
sign-off runs and the project's checks on them, with release 1.7's layouts
in parentheses.

=========================================  ===================  ===================  ===================
Figure                                     ``sorrel_bpe`` r26   ``sorrel_bpe_b4``    ``sorrel_bpe_1g25``
                                           (r25)                b4_8 (b4_7)          g3 (g2)
=========================================  ===================  ===================  ===================
``clk``                                    888.8 ps             888.8 ps             800 ps
Setup, func, SS                            +46.4 ps (+27.3)     +47.9 ps (+37.9)     +21.9 ps (+24.3)
Hold, worst over both modes, FF            +9.0 ps (+9.0)       +5.7 ps (+8.3)       +9.3 ps (+8.5)
Port register skew, SS                     34.9 ps (15.0)       20.4 ps (29.6)       35.2 ps (14.9)
Clock-pin slew, SS                         48.4 ps (59.9)       47.1 ps (46.0)       52.6 ps (53.0)
Power, workload at TT                      47.91 mW (47.83)     34.34 mW (34.43)     54.88 mW (54.51)
Cells placed, with spares                  60,056 (60,005)      50,101 (50,437)      61,902 (61,682)
Registers                                  14,050 (14,048)      11,106 (11,104)      15,979 (15,977)
SLVT share                                 6.7% (5.0%)          8.4% (6.1%)          6.9% (5.9%)
Mutants, all / control                     100% / 95%           100% / 90%           100% / 95%
Own list ready                             95 cycles            59 cycles            97 cycles
=========================================  ===================  ===================  ===================

5 Open Items
============

The items below stay open in release 1.8, each with its cause. Those of
earlier releases that the README names stay as they were.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Port register skew of r26 and g3       About 35 ps at SS, within 44.4 and 40 ps; one leaf of
                                       the single port region arrives early. The derivative's
                                       split into two segments was not tried, since the flows
                                       are unchanged
Survivor 106 of the derivative         Counted by the sign-off command; a real fault in port
                                       7's ranking that the locked testbench does not catch,
                                       caught by the own test ``port_seven_order``
Clock-pin slew of g3 at SS, 52.6 ps    Within the 60 ps limit, above the 50 ps aim
Placed cells                           60,056 in r26 against the planned 50,000
                                       (``tb/pending``); 61,902 in g3 against the estimate of
                                       61,000
=====================================  ========================================================

6 Rebuilding Releases 1.0 to 1.7
================================

Each release is rebuilt from its commit as section 10 describes for
releases 1.0 to 1.6, and release 1.7 from commit ``c15ab26`` with the
locked files of this release. Its rehearsal patches are the default patches
at that commit and are kept in ``eco/release_1_7/`` here.

7 Release 1.7
=============

Release 1.7 is a spin of all layers. It takes the BEAM_GROUP range fix of
release 1.6 into the RTL of every block and adds the speed grade
``sorrel_bpe_1g25``, ``sorrel_bpe`` at 1.25 GHz, as a drop-in for the same
row. ``rtl/``, ``model/`` and the testbench hold the three patches of
``eco/beam_group_range/`` as they stand, the locked testbench is the bench
of release 1.6 with its bench patch, and both 1.125 GHz blocks synthesize
with the unchanged script to the ECO's reference netlists of release 1.6,
byte for byte (``runs/rtl_fold_1_7.rst``). They were laid out again with
their flows unchanged, as the new base layouts r25 and b4_7 with spare
islands. The speed grade's design description sets ``clk`` to 800 ps and
the design define ``BPE_PIPELINE_1G25``, which adds a stage to the lanes and
the power unit. Its trials, t1 without the stages and t2 with them, and its
layouts g1 and g2 are in ``runs/speed_grade_1_7.rst``, and g2 is handed off.

The whole sign-off runs with ``--record`` gave SIGNOFF PASS on r25 and b4_7,
28 checks each, and on g2, 29 checks with the frozen check that holds its
pins, pin order, ports and outline to r25 (``runs/signoff_1_7.rst``). Every
own check passed on all three. A clean clone of commit ``0ce4e4b``, with the
locked files beside it, ran ``make signoff`` for the three levels and
``make handoff``: SIGNOFF PASS for all three with the record check, every
own check passed and the three hand-offs were written, in 1 h 37 min
(``runs/release_1_7.rst``). The speed grade's hand-off names the grade, and
its LEF equals that of ``sorrel_bpe``.

8 Changes Since Release 1.6
===========================

The table lists the changes and what each gained.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
Lock                                   The bench of release 1.6 with its bench patch; the
                                       speed grade's limits (``clk`` 0.8 ns, stream and
                                       report budgets 0.4 ns), copied unchanged
BEAM_GROUP fix in the RTL              ``rtl/``, ``model/`` and ``tb/`` take the patches;
                                       the ECO rules leave ``make signoff`` and CI
One period setting                     ``constraints/period.tcl`` derives the clock, the
(DR-26)                                stream, report, scan and ``rst_n`` budgets and the
                                       crossing bounds from the design description; the
                                       synthesis, the model, pair, hand-off SDC, injection
                                       and four-state checks follow it
Level ``sorrel_bpe_1g25``              Design description, configuration with the frozen
                                       drop-in section, flow settings, ECO configuration;
                                       ``TOP`` apart from ``BLOCK`` in every make rule
Speed grade's pipeline (DR-25)         Lanes and power unit one stage deeper behind the
                                       define; 1,929 flops; own list ready 97 cycles
Proof ``lane_pipeline``                The speed grade's lane equals the 1.125 GHz lane one
                                       cycle later; catches survivor 100
Reset derivation and phase sweep       11 cycles at 800 ps, 10 at 888.8 ps; the rule of 16
(DR-29)                                stands; ``make reset-phase test-reset-phase``
Drop-in check (DR-27)                  ``make check-lef-dropin``, with one east pin moved by a
                                       track as its bad input; part of the speed grade's
                                       hand-off
New base layouts                       r25 and b4_7, and g2 of the speed grade; new rehearsal
                                       patches on each
``make placed-paths``, ``drc-seeds``   Worst placed path of each group; DRC on four further
                                       seeds
CI                                     The three levels side by side; NumPy and pytest from
                                       Debian where pip is refused
=====================================  ========================================================

9 Figures
=========

The table gives the main figures of the three layouts from their whole
sign-off runs and the project's checks on them, with release 1.6's layouts
for comparison.

=========================================  ===================  ===================  ===================
Figure                                     ``sorrel_bpe`` r25   ``sorrel_bpe_b4``    ``sorrel_bpe_1g25``
                                           (r24e1)              b4_7 (b4_6e1)        g2
=========================================  ===================  ===================  ===================
``clk``                                    888.8 ps             888.8 ps             800 ps
Setup, func, SS                            +27.3 ps (+22.5)     +37.9 ps (+41.1)     +24.3 ps
Hold, worst over both modes, FF            +9.0 ps (+9.0)       +8.3 ps (+5.2)       +8.5 ps
Port register skew, SS                     15.0 ps              29.6 ps              14.9 ps
Power, workload at TT                      47.83 mW (47.97)     34.43 mW (34.45)     54.51 mW
Cells placed, with spares                  60,005 (59,574)      50,437 (50,909)      61,682
Registers                                  14,048 (14,048)      11,104 (11,104)      15,977
SLVT share                                 5.0% (7.7%)          6.1% (12.9%)         5.9%
Mutants, all / control                     100% / 95%           96.7% / 85%          100% / 95%
Own list ready                             95 cycles            59 cycles            97 cycles
=========================================  ===================  ===================  ===================

10 Open Items
=============

The items below stay open in release 1.7, each with its cause. Those of
earlier releases that the README names stay as they were.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Clock-pin slew of r25 at SS, 59.9 ps   Within the 60 ps limit, above the 50 ps aim; the flow of
                                       release 1.6 is unchanged
Speed grade's stages and the routed    The repair meets every path to its margin, so both
slack                                  pipelines signed off at about +24 ps; the stages gave
                                       fewer SLVT cells instead
Survivor 100 of the speed grade        Counted by the sign-off command; caught by the proof
                                       of one lane, not by the locked testbench
Placed cells                           60,005 in r25 against the planned 50,000
                                       (``tb/pending``); 61,682 in g2 against the estimate of
                                       61,000
=====================================  ========================================================

11 Rebuilding Releases 1.0 to 1.6
=================================

Each release is rebuilt from its commit: ``8d35492`` for release 1.0,
``839b13b`` for release 1.1, ``18bdf0e`` for release 1.2, ``0c68f07`` for
release 1.3, ``747bdea`` for release 1.4, ``9d0051e`` for release 1.5 and
``4aeb83f`` (or any later commit up to ``dec4ecf``) for release 1.6. A clean
clone of the commit, with the locked files of that release beside it, runs
``make signoff`` and then ``make handoff``. For release 1.6 the locked
files are those that its own commit holds (``tb/``, both case folders and
both limits files), with a ``tb/pending`` of one row ``*``. Release 1.7
changes the locked testbench and adds the speed grade's limits, so the lock
beside an older commit must be that release's, not this one.

12 Release 1.6
==============

Release 1.6 fixes the range of BEAM_GROUP in both blocks by a functional
metal-only ECO, ``beam_group_range``, on the base layers of release 1.5.
BEAM_GROUP becomes a 4-bit field, and APPLY now answers ERROR for 4 to 15 in
``sorrel_bpe`` and for 8 to 15 in ``sorrel_bpe_b4``, where the 3-bit field of
the base layers took 8 to 15 modulo 8. The new bit is one register of the
register file, built with its enable, reset, read and legal-set term from
the spare islands of release 1.5: 11 spares in ``sorrel_bpe`` and 12 in the
derivative, no cell added, removed, moved or resized. The RTL, the
synthesis and flow scripts, both synthesized netlists and the base layouts
r24 and b4_6 are those of release 1.5. The RTL, model and bench changes are
patches in ``eco/beam_group_range/`` that make applies to a copy. Release 1.6
hands off the ECO layouts, r24e1 and b4_6e1.

The whole sign-off runs of both ECO layouts with ``--record``, under their
ECO configurations with the patched bench, the reference netlist of the
patched RTL, the frozen base and the ECO's goals, gave SIGNOFF PASS, 29
checks each (``runs/signoff_1_6.rst``). Every own check of the project passed
on both ECO layouts, the spare check now in a mode for patched layouts. The
records of the release are ``runs/eco_1_6.rst`` (the change, the bench
hunks, the mapping and the paths) and ``runs/signoff_1_6.rst`` (the whole
runs, own checks, DRC seeds, hand-off, the rebuild in fresh clones and CI).
A clean clone of commit ``4aeb83f``, with the locked files beside it, ran
``make signoff`` and ``make handoff`` for both blocks: SIGNOFF PASS for both
base and both ECO configurations, every own check passed, and both
hand-offs were written, in 2 h 41 min and 2 h 7 min side by side.

13 Changes Since Release 1.5
============================

The table lists the changes and what each gained.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
Interface specification, section 5.1   BEAM_GROUP bits 3:0, wrap modulo 16, ERROR for 4 to 15
                                       and 8 to 15; what the base layers' RTL does instead
ECO ``beam_group_range``               RTL, model and bench patches, spare patches of r24 and
(``eco/beam_group_range/``)            b4_6, ECO layouts r24e1 and b4_6e1
Make rules of a functional ECO         Patched copy (stops on a stale patch), reference
(``scripts/eco_fix.mk``)               netlist by the unchanged synthesis script, ECO layout,
                                       patched bench, joined paths, whole sign-off, picture
ECO sign-off configurations            Locked limits, patched bench and design description,
(``signoff/*_beam_group_range.toml``)  reference netlist, frozen base, goals of no cell
                                       added, removed, moved or resized and the named nets
Own checks on ECO layouts              ``make fix-checks``; the spare check takes the patch and
(``scripts/eco_fix_checks.mk``)        fails on a used spare it does not name; the four-state
                                       run reads BEAM_GROUP after reset; cell and power classes
                                       class used spares by function
Hand-off from the ECO layouts          The MANIFEST names the ECO, its spare patch, its base
                                       layout and every chain's length
CI                                     Patches applied to a copy, model tests and the patched
                                       bench on the patched RTL for both blocks
``make signoff``                       The ECO of each block after its base; the base run on
                                       ``SIGNOFF_JOBS`` cores (6), so two blocks run side by
                                       side
Review items DR-22 to DR-24            Bench patch apart from the RTL patch, the wrap modulo
                                       16, the new register in chain 15
=====================================  ========================================================

14 Figures
==========

The table gives the main figures of the ECO layouts, from the whole sign-off
runs and the project's checks on them, against their base layouts of release
1.5.

=========================================  ========================  ========================
Figure                                     ``sorrel_bpe`` r24e1      ``sorrel_bpe_b4`` b4_6e1
                                           (r24)                     (b4_6)
=========================================  ========================  ========================
Setup, func, SS                            +22.5 ps (+22.5)          +41.1 ps (+41.1)
Hold, worst over both modes, FF            +9.0 ps (+9.0)            +5.2 ps (+5.2)
Port register skew, SS                     27.4 ps (27.4)            32.5 ps (32.5)
Cells added, removed, resized, moved       0, 0, 0, 0                0, 0, 0, 0
Rerouted nets, named by the patch          29 of 30                  30 of 32
Spares used / free                         11 / 1,189                12 / 932
Worst distance to a free spare of a type   15.5 um (15.5)            15.4 um (15.4)
Registers, reference netlist               14,048 (14,047)           11,104 (11,103)
Chain 15                                   303 flops (302)           303 flops (302)
Power, workload at TT                      47.97 mW (47.97)          34.45 mW (34.45)
Mutants, all / control                     100% / 95%                96.7% / 85%
Models, SS / TT / FF                       0.54 / 0.33 / 0.33 ps     0.57 / 0.37 / 0.34 ps
Abutted pair, setup / hold, models         +398.5 / +74.2 ps         +403.4 / +70.2 ps
=========================================  ========================  ========================

15 Open Items
=============

The items below stay open in release 1.6, each with its cause. Those of
release 1.5 that this release does not name stay as they were.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Wrap of 16 and up                      By design: the field is 4 bits, and firmware must
                                       refuse groups from 16 up (DR-23)
Bit 3 outside the holding set          Not visible to the bench; the fabric-reset checks and
                                       the 16 + G check cannot fail on the base RTL
Rerouted nets bounded, not equal       A named neighbour can come back on its old tracks
                                       (29 of 30, 30 of 32)
Joined paths read by the flow's timer  The sign-off reports only the worst path of a check
=====================================  ========================================================

16 Rebuilding Releases 1.0 to 1.5
=================================

Each release is rebuilt from its commit: ``8d35492`` for release 1.0,
``839b13b`` for release 1.1, ``18bdf0e`` for release 1.2, ``0c68f07`` for
release 1.3, ``747bdea`` for release 1.4 and ``9d0051e`` for release 1.5. A
clean clone of the commit, with the locked files of that release beside it,
runs ``make signoff`` and then ``make handoff``. Release 1.6 keeps the lock
of release 1.5. Its commits rebuild the base layouts of release 1.5 byte for
byte, but hand off the ECO layouts. Release 1.6 itself is rebuilt the same
way from commit ``4aeb83f`` or any later commit of the release, since the
commits after it change no input of a layout or a run.

17 Release 1.5
==============

Release 1.5 is commit ``9d0051e``. It lays out both blocks again with
spare islands in their base layers, so that a late change of function can be
made in metal alone, adds a scripted metal-only ECO stage and rehearses it on
both new layouts, and takes back the thin margins that releases 1.2 and 1.4
left. The RTL, the synthesized netlists, the testbench, the case files, the
outlines, the SRAM places and the pins are those of release 1.4, and
synthesis gives both netlists byte for byte. The new layouts are r24 of
``sorrel_bpe`` and b4_6 of ``sorrel_bpe_b4``. The whole sign-off runs on them
with ``--record`` gave SIGNOFF PASS, 28 checks each with the lock and both die
goals among them, and every own check of the project passed on both.

Each island holds two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an
XOR2, an XNOR2, a buffer, three SDFH scan flops and a tie cell of each kind,
every input tied and every output open, fixed on a grid of at most 22 um
after the scan stitch. r24 holds 75 islands and b4_6 holds 59, and every
placed cell has a spare of each type within 15.5 um. The ECO stage applies a
patch of spare connections to a copy of the routed base and reroutes only
the nets that it touches. On both layouts an inverter pair in front of a
register-file input added, moved and removed no cell, and passed the frozen,
equivalence, slack, electrical, routing, LVS and DRC checks.

The records of the release are ``runs/layout_1_5.rst`` (the tries, the
placement and global route, the hold cells by class and why the derivative's
inputs took hold cells), ``runs/spares_1_5.rst``, ``runs/eco_1_5.rst``,
``runs/signoff_1_5.rst`` (the whole runs and the own checks) and
``runs/release_1_5.rst`` (the clean clone, CI and the DRC seeds).

Fresh clones of the release commit, with the locked files beside them,
rebuilt both blocks byte for byte and signed them off with the per-block
steps of ``make signoff``, SIGNOFF PASS with 29 checks each, own checks,
function checks and ECO rehearsals passed, and ``make handoff`` wrote both
hand-offs (``runs/release_1_5.rst``).

18 Changes Since Release 1.4
============================

The table lists the changes and what each gained.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
Lock                                   The testbench and both case folders of release 1.4,
                                       the locked list of open items and the derivative's
                                       die goal (27,334.6 um\ :sup:`2`); the project's open
                                       items move to ``tb/pending``
Spare islands                          75 and 59 islands of 16 cells, fixed after the stitch,
(``flow/spare_islands.tcl``)           one in each register column, the register file and the
                                       report chain; 1.7% of the cell area
Spare check (``make check-spares``,    Islands, tie and open rules, no spare on a chain or the
``test-spares``)                       tree, distance to a spare of each type within 18 um;
                                       three bad layouts derived at test time
Checks taught the spare prefix         Clock tree, cell and power classes and hold cells leave
                                       spares out by name, and still fail on any other
                                       unclocked register or dead gate
Chain ends (``flow/scan_stitch.tcl``,  No chain starts or ends behind the early holding gate;
``make check-scan``)                   port registers 27.4 and 32.5 ps from their mean at SS,
                                       from 40.9 and 41.6
Input-port hold margin and output      Stream and report inputs padded to 5 ps, output port
port buffers                           buffers held from the hold repair
Derivative's port registers in two     Their branch 40 to 54 ps ahead of the latest; 17
clock regions                          input-port hold cells, from 531
Clock slew aim of ``sorrel_bpe``       44 ps; 44.9 ps at SS routed, from 51.2
Metal-only ECO stage                   Patch format, validation, reroute of touched nets,
(``make eco-patch``, ``eco-signoff``)  rehearsal patches and ECO sign-off configurations
=====================================  ========================================================

19 Figures
==========

The table gives the main figures of both layouts, from the whole sign-off
runs and the project's checks on them, against release 1.4.

=========================================  ========================  ========================
Figure                                     ``sorrel_bpe`` r24 (r23)  ``sorrel_bpe_b4`` b4_6
                                                                     (b4_5)
=========================================  ========================  ========================
Setup, func, SS                            +22.5 ps (+29.4)          +41.1 ps (+26.7)
Hold, worst over both modes, FF            +9.0 ps (+8.6)            +5.2 ps (+9.6)
Clock insertion, skew, pin slew at SS      328.3 / 56.7 / 44.9 ps    331.9 / 60.2 / 45.1 ps
                                           (330.1 / 68.6 / 51.2)     (325.5 / 67.1 / 47.0)
Port register skew, SS / TT / FF           27.4 / 19.3 / 14.3 ps     32.5 / 22.3 / 15.5 ps
                                           (40.9 at SS)              (41.6 / 30.3 / 23.7)
Hold cells, all / on input ports           700 / 14 (514 / 14)       564 / 17 (993 / 531)
Spare islands, cells                       75, 1,200                 59, 944
Placed cells with / without spares         59,574 / 58,374 (58,194)  50,909 / 49,965 (49,858)
Power, workload at TT                      47.97 mW (47.92)          34.45 mW (34.27)
IR drop, VDD / VSS                         0.54% / 0.51%             0.70% / 1.42%
SLVT share                                 7.7% (7.4%)               12.9% (6.3%)
Mutants, all / control                     96.7% / 95%               96.7% / 85%
=========================================  ========================  ========================

20 Open Items
=============

The items below stay open in release 1.5, each with its cause. Those of
release 1.4 that this release does not name stay as they were.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Islands 75 and 59 against about 80     The derivative's columns beside the SRAM row need a
and 50 planned                         15 um pitch for the 18 um distance; ``sorrel_bpe`` has
                                       nine grid columns by eight rows
Input-port hold margin of 5 ps         Set to the largest measured difference between flow and
                                       sign-off (4.4 ps); a layout with a larger one shows a
                                       thinner hold figure there
Derivative's worst hold +5.2 ps        In shift at FF from ``rst_n``; passes with less room
                                       than b4_5's +9.6 ps
ECO rehearsal with an inverter pair    The spare flop's hook-up to a clock leaf and a chain
only                                   is specified, not rehearsed; no make rule applies an
                                       RTL patch yet; eight sign-off checks, not the whole run
Derivative's SLVT share 12.9%          Up from 6.3%, within the 35% limit; not broken down
=====================================  ========================================================

21 Rebuilding Releases 1.0 to 1.4
=================================

Each release is rebuilt from its commit: ``8d35492`` for release 1.0,
``839b13b`` for release 1.1, ``18bdf0e`` for release 1.2, ``0c68f07`` for
release 1.3 and ``747bdea`` for release 1.4. A clean clone of the commit,
with the locked files of that release beside it, runs ``make signoff`` and
then ``make handoff``. The locked files of release 1.5 hold a die goal and a
list of open items that the older commits predate.

22 Release 1.4
==============

Release 1.4 is commit ``747bdea``. It adds a second hardened block,
``sorrel_bpe_b4``, the 4-beam derivative of ``sorrel_bpe`` with five SRAMs.
Eight copies of it make the row that four copies of ``sorrel_bpe`` make. Its top is the same RTL with
``BEAMS`` = 4 and the same ports by name and width, written from
``sorrel_bpe.sv`` by ``scripts/derive_top.py``. It has its own outline,
derived at 52% starting utilization and frozen, its own floorplan with the
stream and report pins over the whole edge height and the SRAMs in one row
along the south edge, its own clock regions, and its own hand-off. The whole
sign-off run on its layout b4_5 with ``--record`` gave SIGNOFF PASS, the lock
among its 28 checks, and every own check of the project passed on it.

One testbench serves both blocks. It reads the beams per instance from the
ID register, applies the group rule and the lane-to-beam mapping for either
width, and takes the block and its case folder from defines that each design
description names. At 4 beams it adds a run of the whole row of eight to the
east copy, with the head off, a compute reset of one copy in mid-row, and
every copy merging without LATE.

``sorrel_bpe`` stays as release 1.3 signed it off. The synthesis script and
six flow scripts changed for the derivative, and with them the synthesis and
layout of ``sorrel_bpe`` give r23 byte for byte. Its bench, with the changed
testbench, gives the same mutant draw, survivors and figures as release 1.3.

The records of the release are ``runs/synthesis_b4.rst`` (trial synthesis),
``runs/layout_b4.rst`` (outline, floorplan, clock tree and the five layout
tries), ``runs/bench_1_4.rst`` (the testbench for both blocks and its diff
against release 1.3), ``runs/proofs_1_4.rst`` (proofs at 4 beams),
``runs/signoff_b4.rst`` (the whole sign-off run on b4_5, from commit
``99cd5e4``) and ``runs/drc_seeds_b4.rst``.

A clean clone of the release commit, with the locked files beside it,
rebuilt both blocks byte for byte with ``make signoff``, which gave SIGNOFF
PASS for each with the lock and the record among 29 checks and passed their
own and function checks, and ``make handoff`` wrote both hand-offs
(``runs/release_1_4.rst``).

23 Changes Since Release 1.3
============================

The table lists the changes and what each gained.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
Derivative top and design description  ``sorrel_bpe_b4`` at 4 beams, every instance and
(``rtl/sorrel_bpe_b4.sv``,             register named as in ``sorrel_bpe``, so the
``design_b4.json``,                    constraints and crossings apply unchanged;
``signoff/sorrel_bpe_b4.toml``)        ``make check-derived-top`` fails on a stale copy
Block selection in the Makefile        ``make BLOCK=sorrel_bpe_b4`` builds the derivative in
                                       ``build/sorrel_bpe_b4``; ``ci``, ``signoff`` and
                                       ``handoff`` run both blocks
Derivative settings of the flow        Frozen outline 147.150 x 185.760 um, centred SRAM row,
(``flow/sorrel_bpe_b4.tcl``)           pins over the whole edge height, column clock regions,
                                       a spine to the east column, clock gates moved to their
                                       registers; the settings default to ``sorrel_bpe``'s
                                       behaviour
Floorplan check of the derivative      Frozen outline, centred row, columns, full-edge pins
                                       and their twins, M6 use over the row; fails on
                                       ``tests/cases/check_floorplan_b4_bad.def``
Testbench for both blocks              BEAMS from the ID register, group rule and lane
                                       mapping for either width, run ``row`` at 4 beams,
                                       cases of the derivative in ``tests/cases_b4``
Proofs at 4 beams                      Mask proof on the derivative's register file; proofs
                                       of its survivors 98, 104 and 110, each seen to fail on
                                       a copy with one change
Own checks by block                    Names, SRAM and scan-chain counts from the design
                                       description; new bad inputs for four-state, chain
                                       count, SRAM hold and the clock tree's SRAM pins
Release-inputs check                   ``--derivative`` lists a derivative's own files apart
=====================================  ========================================================

24 Figures
==========

The table gives the main figures of both blocks, from the whole sign-off runs
on r23 (release 1.3) and on b4_5 (release 1.4) and the project's checks on
them.

=========================================  ========================  ========================
Figure                                     ``sorrel_bpe`` (r23)      ``sorrel_bpe_b4`` (b4_5)
=========================================  ========================  ========================
Setup, func, SS / TT / FF                  +29.4 / +172.4 / +226.6   +26.7 / +184.2 / +234.3
                                           ps                        ps
Hold, func, SS / TT / FF                   +25.3 / +15.9 / +8.6 ps   +26.6 / +16.2 / +9.6 ps
Setup at SS / hold at FF, shift            +211.1 / +8.6 ps          +207.4 / +9.6 ps
Clock insertion, skew, pin slew at SS      330.1 / 68.6 / 51.2 ps    325.5 / 67.1 / 47.0 ps
Port register skew at SS                   40.9 ps                   41.6 ps
Power, workload at TT                      47.9 mW                   34.3 mW
IR drop, VDD / VSS                         0.60% / 0.72%             0.76% / 1.22%
Die                                        187.704 x 236.250 um      147.150 x 185.760 um
SRAMs                                      9                         5
Cells, synthesized / placed                49,552 / 58,194           41,546 / 49,858
SLVT share                                 7.4%                      6.3%
Own list ready                             95 cycles                 59 cycles
Mutants, all / control                     96.7% / 95%               96.7% / 85%
Coverage, lines / branches                 100% / 100%               100% / 100%
Bench runs, RTL simulation                 9, 10.7 s                 10, 9.7 s
Models, SS / TT / FF                       0.53 / 0.35 / 0.33 ps     0.53 / 0.37 / 0.35 ps
Abutted pair, setup at SS / hold at FF     +390.8 / +80.2 ps         +392.1 / +62.4 ps
=========================================  ========================  ========================

25 Open Items
=============

The items below stay open in release 1.4, each with its cause. The items of
release 1.3 stay as they were for ``sorrel_bpe``.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Derivative cells 8% above the          Releases 1.1 and 1.2 shrank the units that scale with
estimate of 46,000 as placed           the beams, so the shared units are a larger share; the
                                       estimate is corrected to about 50,000
Port register skew of the derivative   41.6 of 44.4 ps at SS, set by the first flop of scan
near its limit                         chain 2 behind the early holding gate
Hold cells on the derivative's input   531 of 993, against 14 in r23, most added by the
ports                                  routed repair where the sign-off's view needs none
                                       (about 14 ps to spare at FF); the cause was not found
Survivors 31, 98, 104 and 110 in the   The command's draw knows nothing of the injection run
derivative's count                     and the proofs; the proofs use RTL copies with the
                                       same change, not the command's mutated netlist
Lane indices past the 4-entry arrays   Synthesis warns of reads past lane 3 at 4 beams; read
at 4 beams                             by hand, no such value is used
No outline goal in the derivative's    The outline is frozen and guarded by the floorplan
limits                                 check; the goal joins the limits after this release
Group 8 cannot be written              BEAM_GROUP is a 3-bit field, so a write of 8 stores
                                       group 0 and no APPLY refuses it
=====================================  ========================================================

26 Rebuilding Releases 1.0 to 1.3
=================================

Each release is rebuilt from its commit: ``8d35492`` for release 1.0,
``839b13b`` for release 1.1, ``18bdf0e`` for release 1.2 and ``0c68f07`` for
release 1.3. A clean clone of the commit, with the locked files beside it,
runs ``make signoff`` and then ``make handoff``. Release 1.3's and release
1.2's layout is r23, release 1.1's r22 and release 1.0's r21. Their figures
are those of sections 11 to 30.

27 Release 1.3
==============

Release 1.3 strengthens the testbench of ``sorrel_bpe`` and signs off layout
r23 of release 1.2 again with it. The release is commit ``0c68f07``. The RTL, constraints, flow and layout do not
change, and neither do the hand-off, the ports, the budgets or any figure of
the layout. The whole sign-off run on r23 with the new bench gave SIGNOFF
PASS, the lock and the outline goal included. A clean clone of the release
commit rebuilt the same layout, passed the whole sign-off, the block's own
checks and the function checks, and wrote the same hand-off.

The release answers the two mutant survivors of release 1.1. Survivor 31
acts on bits 11:10 of the ERRORS1 read, that is, on MASK_REJECT counts of 4
and more. An unbounded proof shows that no set with eight ports can be taken
from the ports, so MASK_REJECT stays 0 in operation and the mutant changes no
port. A fault-injection run, which forces the mask of the holding set, now
tests the check at the take as designed and catches the mutant. Survivor 98
changes no port: a chain of proofs through the store, the power unit and the
accumulators, and a structural check of its fan-out over the whole block,
show it equivalent to the design at the block's ports.
The same kind of hole was looked for in every counter, status bit and
register field, and a ninth bench run closes the gaps that were found.

28 Changes Since Release 1.2
============================

The table lists the changes and what each gained.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
Bench run ``counters``                 SHORT, SKIPPED, UNPAIRED, DUPLICATE and LATE taken to
                                       255 and held there; STATUS.PENDING, STATUS.HELD and
                                       LIST_SLOT bit 7 read and checked; compute resets
                                       inside a first and a second DMRS symbol
Fault-injection run (``make inject``   The port mask check at the take tested as designed,
and ``inject-verilator``)              in the simulator and in Verilator; MASK_REJECT taken
                                       to 255; survivor 31 caught on a copy of the RTL
Proofs (``make proofs``,               No taken set has eight ports (unbounded); survivor
``test-proofs``)                       98's difference carried through the lane, store,
                                       power unit and accumulators; each proof seen to fail
                                       on a copy with one change
Order of the resets at power-up        Stated in the Sorrel-BPE Specification, section 9.4,
                                       and the Interface Specification, section 7.3, where
                                       the mask proof showed it was needed
Release-inputs check, bench mode       ``RELEASE_ARGS=--bench-release`` allows changes to the
                                       bench and its cases, and fails on any other input
=====================================  ========================================================

29 Figures
==========

The table gives the figures of the bench in the whole sign-off runs of
release 1.2 and release 1.3 on r23. Every figure of the layout is unchanged
(section 28).

=========================================  ========================  ========================
Figure                                     Release 1.2               Release 1.3
=========================================  ========================  ========================
Bench runs                                 8                         9
RTL simulation of all runs                 10.6 s                    11.1 s
Coverage, lines and branches               100% / 100%               100% / 100%
Mutants, all / control                     96.7% / 95%               96.7% / 95%
Survivors                                  31, 98                    31, 98 (see section 21)
Counters taken to 255 by a run             UNMERGED                  UNMERGED, SHORT, SKIPPED,
                                                                     UNPAIRED, DUPLICATE, LATE,
                                                                     MASK_REJECT (injection)
=========================================  ========================  ========================

30 Open Items
=============

The items below stay open in release 1.3, each with its cause. The items of
release 1.2 other than the mutant survivors stay as they were.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Cell count 16% above the planned       As in release 1.2 (``placed_cells`` in
50,000 as placed                       ``signoff/pending``)
Survivors 31 and 98 in the sign-off    The command's mutant runs use only the bench of the
count                                  design description, which must not reach inside the
                                       design. 31 is caught only by the injection run
                                       outside it, and 98 is proved equivalent
EXTRA, CUT and TIMEOUT not taken to    255 of their events would cost 210,000 to 1,670,000
255                                    cycles; the upper bits of their read paths are not
                                       checked by a run
Port register skew near its limit      40.9 of 44.4 ps at SS, as in release 1.2
SRAM timing, power and IR are          The SRAM has a typical-only view
estimates
DRC on a sample of windows             92 of 456 windows a run
x of the RTL taken as free             The equivalence job compares with don't-care x
Narrowing logic repeats in shape       The store and the power unit keep their own copies
=====================================  ========================================================

31 Rebuilding Releases 1.0 to 1.2
=================================

Each release is rebuilt from its commit: ``8d35492`` for release 1.0,
``839b13b`` for release 1.1 and ``18bdf0e`` for release 1.2. A clean clone of
the commit, with the locked files beside it, runs ``make signoff`` and then
``make handoff``. Release 1.2's layout is r23, release 1.1's r22 and release
1.0's r21. Their figures are those of sections 16 to 30.

32 Release 1.2
==============

Release 1.2 recovers power of ``sorrel_bpe`` without a change of function,
outline, pins, budgets, bench or cycle figures. The release is commit
``18bdf0e``. Its layout is run r23, built by ``make layout`` in the frozen
outline, and the whole sign-off run on it gave SIGNOFF PASS, the lock and the
outline goal included. A clean clone of the release commit rebuilt the same
layout, passed the whole sign-off and the block's own checks, and wrote the
same hand-off. The power of the
workload at TT fell from 74.9 to 47.9 mW, mostly because each SRAM is now
clocked only on its own accesses.
The placed cells fell from 64,107 to 58,194, and the synthesized netlist,
49,552 cells, is below the planned 50,000.

The hand-off holds the same files as in release 1.1. The block's ports,
pins, port budgets and cycle figures are unchanged. The clock insertion and
skew rose within their limits, and the integration notes give the new
figures of the clock, scan chains, power and the abutted pair.

33 Changes Since Release 1.1
============================

The table lists the changes and what each gained, in the order of the
attempts that made them.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
A clock gate for each SRAM, enabled    SRAM clock pins from 27.3 to 1.3 mW, block from 74.9
by the bank's access, on a trunk       to 49.1 mW (layout b4)
branch of its own
SRAM write bus held low between        0.32 mW less in the logic behind the SRAM inputs
writes                                 (layout p2)
Lane sums narrowed once, behind the    Store logic from 8,217 to 2,502 cells, 0.58 mW less
store's serializer                     in the block (layout p3)
Delay buffers of the branch balance    Delay buffers from 0.567 to 0.219 mW (layouts p4, p5)
behind the gates
Holding registers' gate advanced,      Hold cells from 1,779 to 514 (layout p5)
advanced branches rounded to the
nearest step
Four checks of the release             ``make power-classes``, ``gate-enables``,
                                       ``sram-hold`` and ``release-inputs``, each seen to
                                       fail on a bad input
=====================================  ========================================================

34 Figures
==========

The table gives the main figures of the whole sign-off runs on r22 and r23
and of the block's own checks on them. The record "Release 1.1 (r22) and
Release 1.2 (r23)" has the power by class and unit, the cells by class and
every corner and mode.

=========================================  ========================  ========================
Figure                                     Release 1.1 (r22)         Release 1.2 (r23)
=========================================  ========================  ========================
Power, workload at TT (estimate)           74.9 mW                   47.9 mW
SRAM clock pins                            27.3 mW                   1.3 mW
Setup slack, func, SS / TT / FF            +26.3 / +202.6 / +249.0   +29.4 / +172.4 / +226.6
                                           ps                        ps
Hold slack, func, SS / TT / FF             +23.1 / +16.3 / +7.3 ps   +25.3 / +15.9 / +8.6 ps
Setup / hold slack, shift                  +204.9 ps at SS / +7.3    +211.1 ps at SS / +8.6
                                           ps at FF                  ps at FF
SRAM input hold at FF                      +7.4 ps                   +10.5 ps
Clock insertion, ``clk``, SS / TT / FF     303.9 / 230.6 / 189.9 ps  330.1 / 245.1 / 200.0 ps
Clock skew, ``clk``, SS / TT / FF          47.1 / 41.5 / 39.1 ps     68.6 / 52.2 / 45.4 ps
Clock-pin slew, SS / TT / FF               49.2 / 40.8 / 39.0 ps     51.2 / 47.5 / 47.2 ps
Port register skew, SS                     11.1 ps                   40.9 ps (limit 44.4)
Static IR drop, VDD / VSS (estimate)       0.55% / 0.66%             0.60% / 0.72%
Model check, SS / TT / FF                  0.49 / 0.33 / 0.29 ps     0.53 / 0.35 / 0.33 ps
Abutted pair, setup at SS / hold at FF     +446.7 / +65.2 ps         +390.8 / +80.2 ps
Own list ready / merge per west word       95 / 5 to 6 cycles        95 / 5 to 6 cycles
Coverage, lines and branches               100% / 100%               100% / 100%
Mutants, all / control                     96.7% / 95%               96.7% / 95%
Cells, synthesized / placed                54,647 / 64,107           49,552 / 58,194
Cell area                                  10,628.1 um2              9,955.3 um2
Hold cells                                 1,557                     514
SLVT share                                 6.7%                      7.4%
=========================================  ========================  ========================

35 Open Items
=============

The items below stay open in release 1.2, each with its cause.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Cell count 16% above the planned       The synthesized netlist is below it, but the layout
50,000 as placed (``placed_cells``     adds 8,570 cells and the register polarity 4,942
in ``signoff/pending``)
Two mutant survivors                   No bench run makes a MASK_REJECT event, and a lane's
                                       comb sums need no reset; the bench is locked
Port register skew near its limit      The port branch is balanced 50 ps ahead of a latest
                                       branch that came later on this placement: 40.9 of
                                       44.4 ps at SS
SRAM timing, power and IR are          The SRAM has a typical-only view, whose clock energy
estimates                              depends neither on slew nor on the chip enable
DRC on a sample of windows             The sign-off DRC checks 92 of 456 windows a run; four
                                       further seeds ran on r23 and passed, and the windows
                                       that the draws share are not known
x of the RTL taken as free             The equivalence job compares with don't-care x
Narrowing logic repeats in shape       The store and the power unit keep their own copies
=====================================  ========================================================

36 Rebuilding Releases 1.0 and 1.1
==================================

Each release is rebuilt from its commit: ``8d35492`` for release 1.0 and
``839b13b`` for release 1.1. A clean clone of the commit, with the locked
files beside it, runs ``make signoff`` and then ``make handoff``. Release
1.1's layout is r22 and release 1.0's is r21. Their figures are those of
sections 21 to 24 and 26 to 30.

37 Release 1.1
==============

Release 1.1 recovers cells, area and power of ``sorrel_bpe`` without a
change of function, outline, pins, budgets or bench. The release is commit
``839b13b``. Its layout is run r22, built by ``make layout`` in the frozen
outline, and the whole sign-off run on it gave SIGNOFF PASS, the lock and the
outline goal included. A clean clone of the release commit rebuilt the same
layout, passed the whole sign-off and the block's own checks, and wrote the
same hand-off. The placed
cells fell from 75,584 to 64,107 and the cell area from 11,663.7 to
10,628.1 um2. The planned 50,000 cells are still missed by 28%, and the
pending row ``placed_cells`` keeps the figure with its classes.

The hand-off holds the same files as in release 1.0 (section 37). The own list
is now ready 95 cycles after the last DMRS sample instead of 50, so the
report words of a row leave 45 cycles later (Sorrel-BPE Integration Notes,
Report timing). Every other port figure is unchanged.

38 Changes Since Release 1.0
============================

The table lists the changes and what each gained, in the order of the
attempts that made them.

=====================================  ========================================================
Change                                 Effect
=====================================  ========================================================
East stream, lane and merge arrival    The stream and report words pass from the west
registers hold the complement          register without inverters; 2,891 cells at synthesis
Synthesis at its highest effort        About 2,500 cells at the same estimated slack
One shared divider and debias path     Slot end from about 8,400 to 2,800 cells; own list
in the slot end                        ready after 95 cycles
Placer's buffers taken out after       Repair buffers from 6,249 to 4,293
each placement pass
Port budgets read again on routed      The routed repair sees the port hold that sign-off
wires                                  sees
``make cell-classes``                  Cells and area of a netlist by class, failing on a
                                       cell it cannot class
=====================================  ========================================================

39 Figures
==========

The table gives the main figures of the whole sign-off runs on r21 and r22
and of the block's own checks on them. ``runs/release_1_1.rst`` has the cells
by class and every corner and mode.

=========================================  ========================  ========================
Figure                                     Release 1.0 (r21)         Release 1.1 (r22)
=========================================  ========================  ========================
Setup slack, func, SS / TT / FF            +26.2 / +172.8 / +226.9   +26.3 / +202.6 / +249.0
                                           ps                        ps
Hold slack, func, SS / TT / FF             +14.3 / +14.9 / +6.3 ps   +23.1 / +16.3 / +7.3 ps
Setup / hold slack, shift                  +201.7 ps at SS / +6.3    +204.9 ps at SS / +7.3
                                           ps at FF                  ps at FF
Clock insertion, ``clk``, SS / TT / FF     328.7 / 248.6 / 203.1 ps  303.9 / 230.6 / 189.9 ps
Clock skew, ``clk``, SS / TT / FF          55.4 / 45.2 / 39.5 ps     47.1 / 41.5 / 39.1 ps
Clock-pin slew, SS / TT / FF               54.7 / 42.7 / 42.3 ps     49.2 / 40.8 / 39.0 ps
Power, workload at TT (estimate)           75.2 mW                   74.9 mW
Static IR drop, VDD / VSS (estimate)       0.52% / 0.65%             0.55% / 0.66%
Model check, SS / TT / FF                  0.51 / 0.35 / 0.34 ps     0.49 / 0.33 / 0.29 ps
Abutted pair, setup at SS / hold at FF     +456.3 / +76.5 ps         +446.7 / +65.2 ps
Own list ready / merge per west word       50 / 5 to 6 cycles        95 / 5 to 6 cycles
Coverage, lines and branches               100% / 100%               100% / 100%
Mutants, all / control                     100% / 100%               96.7% / 95%
Cells, synthesized / placed                65,842 / 75,584           54,647 / 64,107
Cell area                                  11,663.7 um2              10,628.1 um2
Hold cells                                 497                       1,557
SLVT share                                 3.6%                      6.7%
=========================================  ========================  ========================

40 Open Items
=============

The items below stay open in release 1.1, each with its cause.

=====================================  ========================================================
Item                                   Cause
=====================================  ========================================================
Cell count 28% above the planned       Three attempts took it from 75,584 to 64,107; flops
50,000 (``placed_cells`` in            and logic are 50,442, register polarity 4,432 and the
``signoff/pending``)                   layout's own cells 9,187 (``runs/release_1_1.rst``)
Two mutant survivors                   No bench run makes a MASK_REJECT event, and a lane's
                                       comb sums need no reset (``runs/mutants_1_1.rst``);
                                       the bench is locked
Hold cells on the stream inputs        The port registers' clock branch arrives last, so
                                       1,165 inputs need a hold cell beside the delay cell
SRAM timing, power and IR are          The SRAM has a typical-only view; the worst hold path
estimates                              at FF (+7.3 ps) ends on an SRAM write-data pin
DRC on a sample of windows             The sign-off DRC checks 92 of 456 windows a run; four
                                       further seeds ran on r22 and passed, and the windows
                                       that the draws share are not known
x of the RTL taken as free             The equivalence job compares with don't-care x
Narrowing logic repeats in shape       The lane and power units keep their own copies
=====================================  ========================================================

41 Rebuilding Release 1.0
=========================

Release 1.0 is rebuilt from its commit, ``8d35492``. A clean clone of that
commit, with the locked files beside it, runs ``make signoff`` and then
``make handoff``. Its layout is r21, and its figures are those of sections
11 to 15.

42 Release 1.0
==============

Release 1.0 hands ``sorrel_bpe`` to chip integration. The block is the uplink
DMRS beam power estimator at 1.125 GHz, with eight beams per copy, nine
256x128 SRAMs and an AHB-Lite register file at 400 MHz, and four copies abut
in one row. The release is commit ``8d35492``. Its layout is run r21, built
by ``make layout`` in the frozen outline, and the whole sign-off run on it gave
SIGNOFF PASS. A clean clone of the release commit rebuilt the same layout,
passed the whole sign-off and the block's own checks, and wrote the same
hand-off. The RTL is the one frozen at commit ``a7955f4``.

43 Content of Release 1.0
=========================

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

44 Changes of Release 1.0 Since Layout r8
=========================================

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

45 Figures of Release 1.0
=========================

The table gives the main figures of the whole sign-off run on r21 and of the
block's own checks on it.

=========================================  ==================================
Figure                                     r21
=========================================  ==================================
Setup slack, func, SS / TT / FF            +26.2 / +172.8 / +226.9 ps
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

46 Open Items of Release 1.0
============================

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
