.. ============================================================================
.. signoff_1_6.rst : sign-off and own checks of the ECO layouts r24e1, b4_6e1
.. ============================================================================

==============================================
Sign-off of the ECO Layouts r24e1 and b4_6e1
==============================================

1 Whole Runs
============

The ECO layouts r24e1 and b4_6e1 were built by ``make fix-layout`` (and with
``BLOCK=sorrel_bpe_b4``) from the files of commit ``c6bbb38`` on the base
layouts r24 and b4_6, and the whole sign-off command ran on each under its
ECO configuration with ``--record``::

  signoff run signoff/sorrel_bpe_beam_group_range.toml --record -j 6 \
    --out build/eco/beam_group_range/signoff_full
  signoff run signoff/sorrel_bpe_b4_beam_group_range.toml --record -j 4 \
    --out build/sorrel_bpe_b4/eco/beam_group_range/signoff_full

Both gave SIGNOFF PASS: 29 checks passed, the lock, frozen, equivalence with
the reference netlist, the patched bench, its coverage and mutants, and the
ECO's goals among them, and antenna, rebuilt, levels, faults and record had
nothing to judge. Record wrote 17 figures of each configuration to
``runs/signoff.csv``. The derivative's run took 71 minutes beside the first
run of ``sorrel_bpe``. That first run was ended by the kernel's
out-of-memory killer 95 minutes in, after 21 checks had passed, when two
clean clones ran their base sign-off beside it (section 5). It was run
again alone and took 69 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  slack        36 of 36 items passed, 589 s
   PASS  equiv        6 of 6 items passed, 1109 s
   PASS  rtl          6 of 6 items passed, 1957 s
   PASS  bench        13 of 13 items passed, 2871 s
   PASS  drc          3 of 3 items passed, 3895 s
   PASS  mutants      2 of 2 items passed, 4016 s
   PASS  clocks       16 of 16 items passed, 4135 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS sorrel_bpe_beam_group_range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  slack        36 of 36 items passed, 980 s
   PASS  rtl          6 of 6 items passed, 1645 s
   PASS  bench        14 of 14 items passed, 2011 s
   PASS  equiv        6 of 6 items passed, 2342 s
   PASS  clocks       16 of 16 items passed, 3155 s
   PASS  drc          3 of 3 items passed, 3468 s
   PASS  mutants      2 of 2 items passed, 4248 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS sorrel_bpe_b4_beam_group_range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes of the base layers, pins, ports and outline,
no cell added, removed, resized or moved, and 29 and 30 rerouted nets, all
named by the patches (30 and 32 named). It needed no exception for the new
clock sink or the new order of chain 15. The new register is a port register
of ``hclk``, since ``ahb_wdata[3]`` reaches it, and lies 1.0 and 1.7 ps from
the mean of the 221 ``hclk`` port registers at SS (limit 125 ps). The worst
paths are those of the base layouts.

.. code-block:: text

   r24e1   setup/func/SS   0.022481 ns, u_core.u_power.row_carry[168] to u_core.u_power.energy[191]
   r24e1   hold/func/FF    0.008993 ns, u_merge.arrive_list_n[56] to u_merge.g_entry[1].entry_word[56]
   r24e1   port_skew/func/SS/hclk  0.0010422 ns (at most 0.125), spare_074_flop0/CLK at 0.08239, mean 0.08135
   b4_6e1  setup/func/SS   0.041095 ns, u_core.u_power.row_carry[120] to u_core.u_power.energy[143]
   b4_6e1  hold/shift/FF   0.005171 ns, rst_n to u_core.u_slot_end.read_valid
   b4_6e1  port_skew/func/SS/hclk  0.0016967 ns (at most 0.125), spare_058_flop0/CLK at 0.08118, mean 0.07948

2 Figures
=========

The table gives the main figures of both runs against those of the base
layouts in release 1.5 (whole runs ``full_l5`` and ``full_l6``).

=======================================  ====================  ====================  ====================  ====================
Figure                                   r24                   r24e1                 b4_6                  b4_6e1
=======================================  ====================  ====================  ====================  ====================
Setup, func, SS / TT / FF (ps)           +22.5 / +169.0 /      +22.5 / +169.0 /      +41.1 / +184.6 /      +41.1 / +184.6 /
                                         +225.0                +225.0                +235.6                +235.6
Hold, func, SS / TT / FF (ps)            +28.0 / +17.1 / +9.0  +28.0 / +17.0 / +9.0  +14.0 / +11.7 / +9.6  +14.0 / +11.7 / +9.6
Setup at SS / hold at FF, shift (ps)     +196.0 / +9.0         +196.0 / +9.0         +224.6 / +5.2         +224.6 / +5.2
Port register skew, ``clk``, SS (ps)     27.4                  27.4                  32.5                  32.5
Power, workload at TT                    47.97 mW              47.97 mW              34.45 mW              34.45 mW
IR drop, worst rail                      0.54%                 0.54%                 1.42%                 1.42%
Reference netlist, cells / registers     49,552 / 14,047       49,945 / 14,048       41,546 / 11,103       41,313 / 11,104
Wire length                              723,710 um            723,795 um            614,665 um            614,815 um
Mutants, all / control                   96.7% / 95%           100% / 95%            96.7% / 85%           96.7% / 85%
Coverage, lines / branches               100% / 100%           100% / 100%           100% / 100%           100% / 100%
Bench RTL simulation                     13.2 s                14.4 s                10.1 s                12.1 s
=======================================  ====================  ====================  ====================  ====================

The patched RTL changes the mutant draw. In ``sorrel_bpe`` survivor 31 of
release 1.4 is no longer drawn, and 98 survives as before. In the derivative
release 1.4's 31 is drawn as 32, and 98, 104 and 110 survive as before. Each
draw holds one mutant of the new bit, and the patched bench caught both. The
proofs and the injection run of these survivors ran on the base RTL
(``make function-checks``), which the patch does not touch in their modules.

3 Own Checks
============

The block's own checks ran on both ECO layouts with ``make fix-checks``, with
the whole runs above as ``FIX_HOLD_RUN`` and ``FIX_POWER_RUN``. Every check
and every bad-input test passed. For ``sorrel_bpe`` the checks ran in two
parts, those that read no sign-off run before the run ended and the SRAM
hold and power classes after it. The table gives their figures.

=========================================  ========================  ========================
Check                                      r24e1                     b4_6e1
=========================================  ========================  ========================
Clock tree, ``clk`` insertion / skew /     328.3 / 56.7 / 44.9 ps    331.9 / 60.2 / 45.1 ps
pin slew at SS
``hclk`` sinks, skew at SS                 309, 2.2 ps               309, 3.0 ps
Spare clock pins left out                  224                       176
SLVT share                                 7.7%                      12.9%
Scan shift through every chain             pass, chain 15 of 303     pass, chain 15 of 303
                                           flops                     flops
Four-state, patched RTL and netlist        pass                      pass
New register unreset (bad input)           read of BEAM_GROUP        read of BEAM_GROUP
                                           unknown, fails            unknown, fails
Clock gate enables, setup at SS / hold     +218.5 / +82.8 ps, all    +144.4 / +97.6 ps, all
at FF                                      81 gates                  53 gates
SRAM input hold at FF                      +10.2 ps                  +23.6 ps
Power classes, sum of the rows             47.967 of 47.967 mW       34.454 of 34.454 mW
Spare check with the patch                 pass, 11 used, worst      pass, 12 used, worst
                                           15.5 um to a free spare   15.4 um to a free spare
Spare used without being named (bad        fails on that spare       fails on that spare
input)
Models against the block, SS / TT / FF     0.54 / 0.33 / 0.33 ps     0.57 / 0.37 / 0.34 ps
Abutted pair, setup at SS / hold at FF,    +398.5 / +74.2 ps         +403.4 / +70.2 ps
models
Abutted pair, flat                         +399.0 / +74.2 ps         +403.9 / +70.2 ps
Hand-off SDC against ``constraints/``      0.000 ps                  0.000 ps
DRC, seeds 19 to 22                        pass, 92 of 456 windows   pass, 57 of 285 windows
                                           each (21, 22: section 5)   each
=========================================  ========================  ========================

4 Hand-off
==========

``make handoff`` wrote both hand-offs from the ECO layouts, each with 17
files: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF written in a
session each, func and shift SDC at each corner, and the model, pair and SDC
check reports. The MANIFEST names the ECO, its spare patch with its
checksum, the base layout (r24 or b4_6) with the checksum of its database,
and every chain's length, chain 15 with 303 flops in both.

5 Rebuild and CI
================

Fresh clones of commit ``99d074a``, with the locked files beside them,
rebuilt both blocks in 13 and 11 minutes: ``make layout``, ``make fix-synth``
and ``make fix-layout`` gave the base netlists, the base layouts (DEF, GDS,
netlist, SPEF), the reference netlists and the ECO layouts byte for byte as
the ones judged above.

A clean clone of commit ``4aeb83f``, the last commit that changes an input
of a layout or a run, with the locked files beside it, ran ``make signoff``
for each block side by side (``make signoff BLOCK=sorrel_bpe`` and
``BLOCK=sorrel_bpe_b4``, the recipe that ``make signoff`` runs for each block
in turn) and then ``make handoff``, on a machine restored fresh after a
restart. Each base layout and each ECO layout was built from the committed
files, and:

=========================================  ========================  ========================
Step                                       ``sorrel_bpe``            ``sorrel_bpe_b4``
=========================================  ========================  ========================
Whole sign-off, base configuration         SIGNOFF PASS, 29 passed,  SIGNOFF PASS, 29 passed,
(``-j 6``)                                 47 min                    37 min
Own checks, views, hand-off checks' bad    pass                      pass
inputs, function checks, ECO rehearsal
Whole sign-off, ECO configuration          SIGNOFF PASS, 30 passed,  SIGNOFF PASS, 30 passed,
(``-j 4``)                                 67 min                    52 min
Joined paths (``make fix-paths``)          as section 3 of the ECO   as section 3 of the ECO
                                           record                    record
Own checks on the ECO layout               pass                      pass
(``make fix-checks``)
``make handoff``                           17 files and MANIFEST     17 files and MANIFEST
Time of ``make signoff`` and               2 h 41 min                2 h 7 min
``make handoff``
=========================================  ========================  ========================

In runs without ``--record`` the record check is judged, which is why the
ECO runs count 30. In each of the four runs it measured the 17 recorded
figures again (the base rows of release 1.5, the ECO rows of section 1) and
found each within its band. Two of the 68 print other digits than their
rows: the wire lengths of b4_6 and r24e1, recorded as 614,665 and 723,795
um and printed as 6.1467e+05 and 7.2379e+05. The joined paths, the new register's hold and
scan link, the clock tree, scan shift (chain 15 of 303 flops), four-state,
gate enables, SLVT share, power classes (47.967 and 34.454 mW), the spare
check and the models and pair gave the figures of section 3. The MANIFESTs
name source revision ``4aeb83f``, the ECO, the spare patches and the base
layouts r24 and b4_6 with the checksums of their databases.

The recipe stopped once in each block, at ``fix-model-test``, after the
base sign-off, the block's own checks and the function checks had passed:
pytest was not installed on the restored machine (CI installs it). After it
was installed, the rest of the recipe (``make test-fix-source fix-model-test
fix-signoff fix-paths fix-checks``) ran in the same clones from that point,
and the times above leave out the pause (2 and 17 minutes).

DRC seeds 21 and 22 of r24e1, which a restart of the machine had cut off,
ran on the clean clone's ECO layout (``make fix-drc-seed-21
fix-drc-seed-22``, ``-j 2`` each) beside its ECO sign-off: both passed, 92
of 456 windows each, in 32 minutes.

CI (``.ci/run``, ``make ci``) passed on a fresh clone of ``99d074a`` with an
empty HOME in 33 minutes (1,956 s), beside the ECO run of ``sorrel_bpe``,
the derivative's own checks and two DRC runs. It passed again on a fresh clone of
``c11673d`` with an empty HOME, on an otherwise idle machine, in 18 minutes
(1,106 s). It now also applies the
patches to a copy, fails a stale patch, runs the patched model tests and the
patched bench on the patched RTL for both blocks.
