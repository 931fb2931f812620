.. ============================================================================
.. signoff_1_5.rst : whole sign-off runs and own checks on r24 and b4_6
.. ============================================================================

==============================================
Sign-off of Layouts r24 and b4_6
==============================================

1 Whole Runs
============

Layouts r24 of ``sorrel_bpe`` and b4_6 of ``sorrel_bpe_b4`` were built by
``make layout`` and ``make BLOCK=sorrel_bpe_b4 layout`` from the files of
commit ``740d0cf`` (``runs/layout_1_5.rst``), and the whole sign-off command
ran on each with ``--record``, side by side, from the same files::

  signoff run signoff/sorrel_bpe.toml -D layout=build/l5 --record -j 6 --out build/signoff/full_l5
  signoff run signoff/sorrel_bpe_b4.toml -D layout=build/sorrel_bpe_b4/l6 --record -j 5 \
    --out build/sorrel_bpe_b4/signoff/full_l6

The trial folders ``build/l5`` and ``build/sorrel_bpe_b4/l6`` hold the same
``final.def``, ``final.gds``, ``final.v`` and ``final.spef`` as the layouts
that make rebuilt, byte for byte. Both runs gave SIGNOFF PASS: 28 checks
passed, the lock and the die goal among them, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. Record wrote the figures of
both blocks to ``runs/signoff.csv``. The runs took 60 and 46 minutes beside
each other and the layout runs.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  crossings    7 of 7 items passed, 361 s
   PASS  slack        36 of 36 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 3021 s
   PASS  mutants      2 of 2 items passed, 3142 s
   PASS  clocks       16 of 16 items passed, 3612 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  crossings    7 of 7 items passed, 308 s
   PASS  slack        36 of 36 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 2250 s
   PASS  drc          3 of 3 items passed, 2512 s
   PASS  mutants      2 of 2 items passed, 2748 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sorrel_bpe_b4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare flops, with their clocks tied and their outputs open, needed no
entry in either configuration: equivalence, structure, crossings, clocks and
constrained passed with them. The worst paths are these.

.. code-block:: text

   r24   setup/func/SS   0.022481 ns, u_core.u_power.row_carry[168] to u_core.u_power.energy[191]
   r24   hold/func/FF    0.008997 ns, u_merge.arrive_list_n[56] to u_merge.g_entry[1].entry_word[56]
   r24   port_skew/func/SS/clk  0.02736 ns (at most 0.04444), u_stream_pipe.west_iq[408] at 0.257, mean 0.2844
   b4_6  setup/func/SS   0.041095 ns, u_core.u_power.row_carry[120] to u_core.u_power.energy[143]
   b4_6  hold/shift/FF   0.005166 ns, rst_n to u_core.u_slot_end.read_valid
   b4_6  port_skew/func/SS/clk  0.032529 ns (at most 0.04444), u_stream_pipe.west_iq[448] at 0.2526, mean 0.2852

2 Figures
=========

The table gives the main figures of both runs against those of release 1.4.

=======================================  ====================  ====================  ====================  ====================
Figure                                   r23                   r24                   b4_5                  b4_6
=======================================  ====================  ====================  ====================  ====================
Setup, func, SS / TT / FF (ps)           +29.4 / +172.4 /      +22.5 / +169.0 /      +26.7 / +184.2 /      +41.1 / +184.6 /
                                         +226.6                +225.0                +234.3                +235.6
Hold, func, SS / TT / FF (ps)            +25.3 / +15.9 / +8.6  +28.0 / +17.1 / +9.0  +26.6 / +16.2 / +9.6  +14.0 / +11.7 / +9.6
Setup at SS / hold at FF, shift (ps)     +211.1 / +8.6         +196.0 / +9.0         +207.4 / +9.6         +224.6 / +5.2
Port register skew, SS / TT / FF (ps)    40.9 at SS            27.4 / 19.3 / 14.3    41.6 / 30.3 / 23.7    32.5 / 22.3 / 15.5
Power, workload at TT                    47.92 mW              47.97 mW              34.27 mW              34.45 mW
IR drop, VDD / VSS                       0.60% / 0.72%         0.54% / 0.51%         0.76% / 1.22%         0.70% / 1.42%
Cell area (sign-off), um\ :sup:`2`       9,955.3               10,167.2              8,278.7               8,447.8
Wire length                              724,013 um            723,710 um            618,548 um            614,665 um
Mutants, all / control                   96.7% / 95%           96.7% / 95%           96.7% / 85%           96.7% / 85%
Coverage, lines / branches               100% / 100%           100% / 100%           100% / 100%           100% / 100%
=======================================  ====================  ====================  ====================  ====================

The mutant draw and survivors are those of release 1.4 for both blocks (31
and 98 in ``sorrel_bpe``, 31, 98, 104 and 110 in the derivative), since the
bench and the netlists did not change.

3 Own Checks
============

The block's own checks ran on both layouts after the whole runs (``make
checks views check-models check-pair test-check-handoff-sdc
test-check-pair-edges``, and the same with ``BLOCK=sorrel_bpe_b4``), with the
sign-off runs above as ``POWER_RUN`` and ``SRAM_HOLD_RUN``. Every check and
every bad-input test passed. The table gives their figures.

=========================================  ========================  ========================
Check                                      r24                       b4_6
=========================================  ========================  ========================
Clock tree, insertion / skew / pin slew    328.3 / 56.7 / 44.9 ps    331.9 / 60.2 / 45.1 ps
at SS
Spare clock pins left out                  225                       177
SLVT share                                 7.7%                      12.9%
Scan shift through every chain, chain      pass, 0 ends              pass, 0 ends
ends behind the early gate
Four-state, RTL and netlist                pass                      pass
Clock gate enables, setup at SS / hold     +218.5 / +82.8 ps, all    +144.4 / +97.6 ps, all
at FF                                      81 gates                  53 gates
SRAM input hold at FF                      +10.2 ps                  +23.6 ps
Power classes, sum of the rows             47.966 of 47.966 mW       34.453 of 34.453 mW
Spare check                                pass, 75 islands          pass, 59 islands
Models against the block, SS / TT / FF     0.54 / 0.33 / 0.33 ps     0.57 / 0.37 / 0.34 ps
Abutted pair, setup at SS / hold at FF,    +398.5 / +74.2 ps         +403.4 / +70.2 ps
models
Abutted pair, flat                         +399.0 / +74.2 ps         +403.9 / +70.2 ps
=========================================  ========================  ========================

The scan check's new case named every clock gate of the netlist as early, and
the check failed on each chain end behind one, 24 in r24 and 22 in b4_6. The spare, clock-tree and class checks failed on their bad
layouts as ``runs/spares_1_5.rst`` describes.

4 DRC With Four Further Seeds
=============================

The sign-off DRC samples a fifth of the windows a run. Four further seeds
(15 to 18) run with ``--only drc --seed N`` on each layout are recorded in
``runs/release_1_5.rst``, with their windows and results.

5 Not Checked
=============

The SRAM view is typical only, so paths through the SRAMs, power and IR are
estimates. Which windows the DRC draws share is not in the command's output.
