.. ============================================================================
.. README.rst : table of synthesis, layout and sign-off runs
.. ============================================================================

=================
Sorrel-BPE Runs
=================

1 Runs
======

Every layout run below used the flow in ``flow/`` at four threads, with the SS
corner for setup and the FF corner for hold in one session. Slack is in ps.
"Flow" figures are the flow's own timing after extraction in the finishing
stage, and "sign-off" figures come from the sign-off command. Placed cells
leave out fill and taps. The runs that decided something have a record of
their own in this folder.

The table lists the runs in order.

===== ============ ========== ========= ========= ========= ========= ======== ======== ==================
Run   Netlist      Stage      WNS       TNS       Hold WNS  Overflow  Router   Area     Placed cells
                                                                      DRC      um2
===== ============ ========== ========= ========= ========= ========= ======== ======== ==================
syn1  RTL 18:57    synthesis  n/a       n/a       n/a       n/a       n/a      22,225   66,910 (synth)
s0    stub         GDS        n/a       n/a       n/a       0         0        n/a      about 15,000
m1    syn1, no     route      +20.9     0         +15.4     0         0        n/a      n/a
      scan                    (est.)              (est.)
r1    syn1 + scan  GDS        -216.8    -694,815  +11.6     0         0        n/a      91,853
r2    syn2 + scan  GDS        +21.0     0         +9.1      0         0        n/a      89,547
r3    syn2 + scan  GDS        +24.0     0         +10.3     0         0        25,127   87,649
r4    syn2 + scan  GDS        +24.1     0         +10.1     0         0        n/a      90,587
r5    syn2 + scan  GDS        +17.1     0         +7.4      0         0        n/a      87,582
r6    syn2 + scan  GDS        +25.9     0         +10.2     0         0        25,082   87,519
r7    syn2 + scan  GDS        +23.3     0         +9.3      0         0        25,076   87,258
                              (sign-off           (sign-off
                              SS)                 FF)
r8    syn2 + scan  GDS        +38.5     0         +10.5     0         0        24,602   79,454
      by gate                 (sign-off           (sign-off
                              SS)                 FF)
r9    syn2 + scan  GDS        +24.0     0         +11.0     0         0        24,647   79,692
r10   syn2 + scan  GDS        +23.9     0         +10.8     0         0        24,597   78,779
r11   syn2 + scan  GDS        +39.8     0         +7.8      0         0        24,531   77,522
r12   syn2 + scan  GDS        +29.1     0         +10.1     0         0        24,421   75,979
r13   syn2 + scan  GDS        +20.7     0         +10.1     0         0        24,401   75,751
r14   syn2 + scan  GDS        +34.3     0         +10.1     0         0        24,543   78,489
r15   syn2 + scan  GDS        +27.1     0         +10.1     0         0        24,453   76,704
r16   syn2 + scan  GDS        +27.0     0         +3.6      0         0        24,384   75,596
                              (sign-off           (sign-off
                              SS)                 FF)
r17   syn2 + scan  placement  stopped   n/a       n/a       n/a       n/a      n/a      n/a
r18   syn2 + scan  GDS        +20.8     0         +2.5      0         0        24,391   75,583
r19   syn2 + scan  GDS        +20.8     0         +9.0      0         0        24,460   n/a
r20   syn2 + scan  GDS        +31.9     0         +9.6      0         0        24,473   76,364
                              (sign-off           (sign-off
                              SS)                 FF)
r21   syn2 + scan  GDS        +26.2     0         +6.3      0         0        24,391   75,584
                              (sign-off           (sign-off
                              SS)                 FF)
syn3  RTL 1.1      synthesis  n/a       n/a       n/a       n/a       n/a      21,106   54,656 (synth)
a1    a1 + scan    GDS        +27.2     0         +9.2      0         0        24,139   70,942
a2    syn3 + scan  GDS        +26.6     0         +7.1      0         0        23,389   65,111
a3    syn3 + scan  GDS        +27.8     0         -0.4      0         0        23,363   64,152
a4    syn3 + scan  GDS        +26.3     0         +7.3      0         0        23,356   64,107
syn4  RTL p1       synthesis  n/a       n/a       n/a       n/a       n/a      21,129   54,902 (synth)
b1    syn4 + scan  GDS        +38.4     0         +6.3      0         0        23,363   63,676
b2    syn4 + scan  GDS        +26.8     0         +10.2     0         0        23,362   63,629
                              (flow)              (flow)
b3    syn4 + scan  GDS        +30.7     0         +10.0     0         0        23,354   63,620
                              (flow)              (flow)
b4    syn4 + scan  GDS        +35.7     0         +9.3      0         0        23,335   63,363
syn5  RTL p2       synthesis  n/a       n/a       n/a       n/a       n/a      21,168   55,564 (synth)
p2    syn5 + scan  GDS        +37.2     0         +9.1      0         0        23,369   63,689
syn6  RTL 1.2      synthesis  n/a       n/a       n/a       n/a       n/a      20,475   49,561 (synth)
p3    syn6 + scan  GDS        +48.0     0         +8.5      0         0        22,773   59,541
p4    syn6 + scan  GDS        +36.0     0         +8.6      0         0        22,730   58,728
p5    syn6 + scan  GDS        +29.4     0         +8.6      0         0        22,683   58,194
r23   syn6 + scan  GDS        +29.4     0         +8.6      0         0        22,683   58,194
===== ============ ========== ========= ========= ========= ========= ======== ======== ==================

syn2 is the synthesis of the RTL at the commit that instantiates the reset
bypass cell (65,851 cells, 22,114 um2, of which 12,383 um2 are SRAMs).

From r9 on, the die is the frozen outline of r8. The runs r9 to r21 changed
the clock tree and the hold repair, as ``layout_r21_clock_hold.rst`` tells:
r9 added the clock-pin slew limit to the constraints, r10 the sizing of
clock drivers, r11 the port register branch and the hold repair without
padding, r12 to r16 the delay cells as port buffers, r18 a second hold pass,
r19 and r20 two ways of widening the SRAM hold margin, both dropped, and r21
a second routed round. r17 was stopped at placement because the settings
changed while it ran.

Release 1.1 recovers cells in three attempts, each with a record. a1 is the
RTL whose east stream, lane and merge arrival registers hold the complement,
synthesized at the highest effort (60,470 cells with the SRAMs). syn3 adds
the slot end with one shared divider, and a2 is its layout with the flow of
release 1.0. a3 takes the placer's buffers out, and a4 also reads the
constraints again on the routed wires. The slack of a1 to a4 is the sign-off
figure, SS for setup and FF for hold.

Release 1.2 recovers power in four attempts, each with a record. syn4 adds a
clock gate to each SRAM, and b1 to b4 are four ways of clocking the gates, of
which b4 was kept. syn5 holds the SRAM write bus low between writes (p2), and
syn6 narrows the lane sums behind the store (p3). p4 puts the balance's delay
buffers behind the gates, and p5 also advances the holding registers' gate
and rounds advanced branches to the nearest step. r23 is p5 rebuilt by
``make layout`` from the release's commits, byte for byte. The slack of b1,
b4 and p2 to r23 is the sign-off figure, and b2 and b3 were dropped after
the tree and carry the flow's figure.

Release 1.3 changes only the testbench, so it has no layout run of its own.
The whole sign-off run of release 1.3 judged r23 again with the new bench
(``build/signoff/full_r23_13``), with the same figures as r23's row.

The derivative ``sorrel_bpe_b4`` of release 1.4 has runs of its own, in the
table below. b4_1 to b4_4 differ from b4_5 only in the clock tree and were
judged by the clock tree check, whose figures are in ``layout_b4.rst``
("record" in the table); their slack was not tabulated. The slack of b4_5 is the sign-off
figure (``signoff_b4.rst``), the area the sign-off cell area.

======  ============  ==========  =========  =====  =========  =========  ======  =========  ==================
Run     Netlist       Stage       WNS        TNS    Hold WNS   Overflow   Router  Area       Placed cells
                                                                          DRC     um2
======  ============  ==========  =========  =====  =========  =========  ======  =========  ==================
syn_b4  RTL 1.4,      synthesis   n/a        n/a    n/a        n/a        n/a     13,660     41,551 (synth)
        4 beams
b4_1    syn_b4 +      GDS         record     n/a    record     0          0       n/a        n/a
        scan
b4_2    syn_b4 +      GDS         record     n/a    record     0          0       n/a        n/a
        scan
b4_3    syn_b4 +      GDS         record     n/a    record     0          0       n/a        n/a
        scan
b4_4    syn_b4 +      GDS         record     n/a    record     0          0       n/a        n/a
        scan
b4_5    syn_b4 +      GDS         +26.7      0      +9.6       0          0       8,278.7    49,858
        scan
======  ============  ==========  =========  =====  =========  =========  ======  =========  ==================

Release 1.5 laid out both blocks again with spare islands, r24 and b4_6
(``layout_1_5.rst``, ``signoff_1_5.rst``). Release 1.6 applies the
BEAM_GROUP range ECO to them in metal, with no cell added, removed, moved or
resized, and the ECO layouts are r24e1 and b4_6e1 (``eco_1_6.rst``,
``signoff_1_6.rst``). The table gives all four with their sign-off figures,
SS for setup and FF for hold; the area is the sign-off cell area. The
rerouted nets of the ECO layouts stand in the overflow column's place: the
ECO stage reroutes only the nets of its patch, with no global-route overflow
to judge.

======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================
Run     Netlist       Stage       WNS        TNS    Hold WNS   Overflow or     Router  Area       Placed cells
                                                               rerouted nets   DRC     um2
======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================
r24     syn6 + scan   GDS         +22.5      0      +9.0       0               0       10,167.2   59,574
b4_6    syn_b4 +      GDS         +41.1      0      +5.2       0               0       8,447.8    50,909
        scan
r24e1   r24 + ECO     metal ECO   +22.5      0      +9.0       29              0       10,167.2   59,574
b4_6e1  b4_6 + ECO    metal ECO   +41.1      0      +5.2       30              0       8,447.8    50,909
======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================

Release 1.7 folds the BEAM_GROUP fix into the RTL and lays out both blocks
again from it with their flows unchanged, r25 and b4_7, and adds the speed
grade ``sorrel_bpe_1g25`` at 800 ps (``rtl_fold_1_7.rst``,
``speed_grade_1_7.rst``, ``signoff_1_7.rst``). t1 and t2 are the speed
grade's placed trials without and with its pipeline, judged by the worst
placed path with ideal clocks; g1 and g2 are their routed layouts. The slack
of r25, b4_7 and g2 is the sign-off figure, that of g1 the sign-off slack
check alone (``--only slack,electrical``); the area is the sign-off cell
area, or the placement's design area for the trials.

======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================
Run     Netlist       Stage       WNS        TNS    Hold WNS   Overflow        Router  Area       Placed cells
                                                                               DRC     um2
======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================
r25     syn7 + scan   GDS         +27.3      0      +9.0       0               0       10,190     60,005
b4_7    syn_b4_2 +    GDS         +37.9      0      +8.3       0               0       8,427      50,437
        scan
t1      syn_g1 +      placement   +35.9      0      n/a        n/a             n/a     22,619     57,565
        scan
t2      syn_g2 +      placement   +44.4      0      n/a        n/a             n/a     23,326     59,290
        scan
g1      syn_g1 +      GDS         +24.0      0      +7.5       0               0       n/a        59,681
        scan
g2      syn_g2 +      GDS         +24.3      0      +8.5       0               0       10,956     61,682
        scan
======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================

syn7 and syn_b4_2 are the netlists of the RTL with the BEAM_GROUP fix, equal
to the ECO's reference netlists of release 1.6 (49,954 and 41,318 cells as
synthesis counts them). syn_g1 is the speed grade's RTL without its stages
at 800 ps (49,728 cells), syn_g2 with them (50,980 cells).

Release 1.8 fixes three faults of the shared RTL and lays out every level
again from it with the flows unchanged, as r26, b4_8 and g3
(``rtl_faults_1_8.rst``, ``signoff_1_8.rst``). The slack is the sign-off
figure; the area is the sign-off cell area.

======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================
Run     Netlist       Stage       WNS        TNS    Hold WNS   Overflow        Router  Area       Placed cells
                                                                               DRC     um2
======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================
r26     syn8 + scan   GDS         +46.4      0      +9.0       0               0       10,245     60,056
b4_8    syn_b4_3 +    GDS         +47.9      0      +5.7       0               0       8,396      50,101
        scan
g3      syn_g3 +      GDS         +21.9      0      +9.3       0               0       10,978     61,902
        scan
======  ============  ==========  =========  =====  =========  ==============  ======  =========  ==================

syn8, syn_b4_3 and syn_g3 are the netlists of the fixed RTL (50,563, 41,374
and 51,186 cells as synthesis counts them).

2 Records
=========

The records below give the cause and the fix of each run that decided
something.

================================ ===================================================
Record                           Subject
================================ ===================================================
``synthesis_first.rst``          First full synthesis, cell count and the BEAMS choice
``layout_r1_reset_bypass.rst``   rst_n reached the compute registers past the synchronizer
``layout_r2_r3_scan_hold.rst``   Hold cells on the scan links
``layout_r5_r6_clock.rst``       Clock insertion over 350 ps from one late branch
``signoff_r3_shift_reset.rst``   Shift-mode reset paths and hold-cell slew at sign-off
``layout_r8_scan_order.rst``     Scan chains stitched clock gate by clock gate
``signoff_r7.rst``               Whole sign-off run on r7
``signoff_r8.rst``               Whole sign-off run on r8, SIGNOFF PASS
``mutants_dmrs_last.rst``        A DMRS_LAST mutant that lived, and the bench steps that catch it
``hold_cells_r8.rst``            Hold cells of r8 by class, and of r21 after the fixes
``layout_r21_clock_hold.rst``    Frozen outline, clock-pin slew at SS and the hold repair
``worst_paths_r8.rst``           Worst path of each path group on r8
``worst_paths_r21.rst``          Worst path of each path group on r21
``signoff_r21.rst``              Whole sign-off run on r21, SIGNOFF PASS
``handoff_r21.rst``              Hand-off constraints, model check and abutted pair of r21
``drc_seeds_r21.rst``            Sign-off DRC on r21 with four further seeds
``cells_r21.rst``                Cells of r21 and of its netlist by class, the baseline of release 1.1
``cells_a1_polarity.rst``        Attempt a1: registers that hold the complement, synthesis effort
``cells_a2_slot_end.rst``        Attempt a2: one shared divider and debias path in the slot end
``cells_a3_layout.rst``          Attempt a3: cells that the layout adds, and the port budgets' reference
``mutants_1_1.rst``              Mutant draw of the release 1.1 RTL and its two survivors
``worst_paths_r22.rst``          Worst path of each path group on r22
``signoff_r22.rst``              Whole sign-off run on r22, SIGNOFF PASS, and the clean clone of release 1.1
``release_1_1.rst``              Release 1.0 against release 1.1, and every attempt by class
``drc_seeds_r22.rst``            Sign-off DRC on r22 with four further seeds
``power_r22.rst``                Power of r22 by class, unit and clock gate, the baseline of release 1.2
``power_p1_sram_clocks.rst``     Attempt p1: a clock gate for each SRAM, layouts b1 to b4
``power_p2_write_bus.rst``       Attempt p2: the SRAM write bus held low between writes
``power_p3_narrowing.rst``       Attempt p3: lane sums narrowed once, behind the store
``power_p4_clock_tree.rst``      Attempt p4: delay buffers behind the gates, layouts p4 and p5
``worst_paths_r23.rst``          Worst path of each path group on r23
``signoff_r23.rst``              Whole sign-off run on r23 and the clean clone of release 1.2
``release_1_2.rst``              Release 1.1 against release 1.2, every attempt and the next consumers
``drc_seeds_r23.rst``            Sign-off DRC on r23 with four further seeds
``register_reach_1_3.rst``       Every counter, status bit and register field against the bench runs
``inject_1_3.rst``               Fault injection of the port mask check at the take
``proofs_1_3.rst``               Proofs of the mask check and of survivors 31 and 98
``mutants_1_3.rst``              Mutant draw and whole sign-off run of release 1.3
``synthesis_b4.rst``             Trial synthesis of the derivative, counted against the plan
``layout_b4.rst``                Outline, floorplan, clock tree and layout of the derivative
``bench_1_4.rst``                One testbench for both blocks, and the derivative's runs
``proofs_1_4.rst``               Proofs at 4 beams, and of the derivative's survivors
``signoff_b4.rst``               Whole sign-off run on the derivative's layout b4_5
``drc_seeds_b4.rst``             Sign-off DRC on b4_5 with four further seeds
``release_1_4.rst``              Clean clone of release 1.4 and the inputs changed since 1.3
``layout_1_5.rst``               Layouts r24 and b4_6 with spare islands, tries and margins
``spares_1_5.rst``               Spare islands of r24 and b4_6, against release 1.4
``eco_1_5.rst``                  Rehearsal of the metal-only ECO stage on both blocks
``signoff_1_5.rst``              Whole sign-off runs and own checks on r24 and b4_6
``release_1_5.rst``              Clean clone of release 1.5, CI and DRC with four further seeds
``eco_1_6.rst``                  BEAM_GROUP range ECO: change, bench hunks, mapping and joined paths
``signoff_1_6.rst``              Whole sign-off runs, own checks and hand-off of r24e1 and b4_6e1
``rtl_fold_1_7.rst``             BEAM_GROUP fix in the RTL, netlists against the ECO's references
``speed_grade_1_7.rst``          Speed grade's placed trials t1 and t2, routed layouts g1 and g2
``reset_1_7.rst``                Minimum compute reset at 800 ps and the reset phase sweep
``signoff_1_7.rst``              Whole sign-off runs of r25, b4_7 and g2, and their own checks
``release_1_7.rst``              Clean clone of release 1.7, drop-in against r24, DRC seeds, CI
``rtl_faults_1_8.rst``           Three RTL faults of release 1.7, their fix and own tests
``signoff_1_8.rst``              Layouts r26, b4_8 and g3, whole sign-off runs and own checks
``release_1_8.rst``              Clean clone of release 1.8 and CI
================================ ===================================================
