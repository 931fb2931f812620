.. ============================================================================
.. power_r22.rst : power of layout r22 by class, unit and clock gate
.. ============================================================================

=========================================
Run r22: Power by Class, Unit and Gate
=========================================

1 Run
=====

Layout r22 is the layout of release 1.1 (commit ``839b13b``). Its whole
sign-off run with ``--record`` put the block at 74.87 mW for the workload test
at TT in the functional mode, and the clean clone of ``839b13b`` gave the same
recorded figures. The power of that run was split with::

   make power-classes POWER_NAME=r22

which reads from ``build/signoff/full`` the netlist of the run, its table of
power per leaf instance, the SRAM Liberty that the power check read, the
activity file and ``power.macro_mw`` of the sign-off configuration. Cells are
classed as ``make cell-classes`` classes them, and the sum of the rows must
agree with the check's total within 0.1%. It gave 74.874 mW of 74.874 mW, and
the internal, switching and leakage sums agree too. The check's own groups
match the classes. Its 4.072 mW of clock power is the clock tree (3.974 mW)
and the 72 clock gates (0.098 mW), and its 12.004 mW of sequential power is
the flops.

These are the lines of the power check::

  PASS  power        4 of 4 items passed, 1410 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

A later layout in its own folder is measured the same way, from a run of
``signoff run signoff/sorrel_bpe.toml --only power -D layout=build/LAYOUT
--out build/signoff/NAME`` and ``make power-classes
POWER_RUN=build/signoff/NAME``. Such a folder holds the same netlist, power
table, SRAM Liberty and activity files and a report with the power check.

2 Workload
==========

The activity comes from the testbench's workload test (``test=workload``),
which the simulator ran on the final netlist with clk at 0.888 ns and hclk at
2.5 ns. The test configures beam group 1, all 273 PRBs, port mask 0x3B (five
scheduled ports) and DMRS_LAST 5. It then streams four slots (3 to 6) back to
back, slot 3 as the head of the row and slots 4 to 6 with a west list. Each
slot holds six full symbols of 3,276 samples: data symbols 0 and 3, and DMRS
symbols 1, 2, 4 and 5, which form two double-symbol pairs.

The table gives the cycles of the workload by symbol type.

==================================  =========  ========  ======
Part                                Symbols    Cycles    Share
==================================  =========  ========  ======
DMRS, first symbol of a pair        8          26,208    33.1%
DMRS, second symbol of a pair       8          26,208    33.1%
Data                                8          26,208    33.1%
Reset, configuration and drain                 659       0.8%
Total                               24         79,283    100%
==================================  =========  ========  ======

The testbench counts 79,283 cycles, and the power check averages over its
70,402 ns, which is 79,282 clk cycles. Two thirds of the cycles carry DMRS
samples, and one third carries data symbols, which the block passes east
without any other work.

3 Power by Class
================

The table gives the power of each class in mW. The SRAMs are split into four
rows. The clock pin row is the SRAM view's clock energy, 1.345 pJ for each
rising and each falling clk transition, times the transition density of each
SRAM's clk pin in the activity file. That density is 2.25225e9 per second, the
port's own, because no gate drives an SRAM clock. This gives 3.029 mW per SRAM.
The other pins row is the rest of the SRAMs' internal power (0.013 pJ per
transition of a data, address or enable pin) and their switching power. The
specification's 2 mW per SRAM is not in the power table, so it stands in a
row of its own.

=========================  ========  =========  =======  ======  ======
Class                      Internal  Switching  Leakage  Total   Share
=========================  ========  =========  =======  ======  ======
Flops and clock gates      9.805     2.258      0.039    12.102  16.2%
SRAM clock pins            27.263    0          0        27.263  36.4%
SRAM other pins            0.009     0.125      0        0.134   0.2%
SRAM leakage               0         0          1.160    1.160   1.5%
SRAM addition, 9 x 2 mW                                  18.000  24.0%
Register polarity          0.041     0.214      0.002    0.257   0.3%
Logic, stream pipe         0         0          0        0.000   0.0%
Logic, beam select         0.144     0.061      0.000    0.206   0.3%
Logic, control             0.004     0.004      0.000    0.009   0.0%
Logic, sequence            0.016     0.023      0.001    0.040   0.1%
Logic, lanes               1.221     1.182      0.005    2.407   3.2%
Logic, store               0.433     0.358      0.009    0.800   1.1%
Logic, power unit          0.257     0.178      0.010    0.445   0.6%
Logic, accumulator         0.179     0.208      0.007    0.394   0.5%
Logic, slot end            0.001     0.001      0.003    0.005   0.0%
Logic, ranker              0.001     0.001      0.007    0.008   0.0%
Logic, merge               0.086     0.049      0.004    0.139   0.2%
Logic, registers           0.002     0.002      0.000    0.004   0.0%
Clock tree                 1.633     2.337      0.004    3.974   5.3%
Port buffers               0.472     0.951      0.000    1.423   1.9%
Repair buffers             0.574     5.201      0.008    5.783   7.7%
Hold cells                 0.169     0.151      0.000    0.321   0.4%
Tie cells                  0         0          0        0.000   0.0%
Total                      42.312    13.303     1.259    74.874  100%
=========================  ========  =========  =======  ======  ======

The SRAMs take 46.557 mW (62.2%), and their clock pins alone take 36.4%. The
standard cells take 28.317 mW, of which the flops and clock gates are 12.102
mW, the repair buffers 5.783 mW, the logic of the units 4.457 mW and the clock
tree 3.974 mW. Nine tenths of the repair buffers' power is the switching
power of the nets that they drive. The 116,785 fill, decap and tap cells carry no power.

4 Power by Unit
===============

The table gives the power of each unit in mW. Registers hold a unit's flops
and clock gates by instance name, and the polarity inverters behind them.
Logic is counted in the unit of the nearest register, SRAM or output port in
its fan-out, as in the cell classes. The SRAM column holds the addition.

================  ======  =========  ======  ======  ======
Unit              Logic   Registers  SRAMs   Total   Share
================  ======  =========  ======  ======  ======
Stream pipe       0.000   6.055              6.055   8.1%
Beam select       0.206   0.425              0.631   0.8%
Control           0.009   0.372              0.382   0.5%
Sequence          0.040   0.175              0.215   0.3%
Lanes             2.407   2.403              4.810   6.4%
Store             0.800   0.634      46.557  47.991  64.1%
Power unit        0.445   0.631              1.076   1.4%
Accumulator       0.394   0.360              0.754   1.0%
Slot end          0.005   0.025              0.030   0.0%
Ranker            0.008   0.018              0.026   0.0%
Merge             0.139   0.845              0.984   1.3%
Registers         0.004   0.415              0.419   0.6%
Clock tree                                   3.974   5.3%
Port buffers                                 1.423   1.9%
Repair buffers                               5.783   7.7%
Hold cells                                   0.321   0.4%
Tie cells                                    0.000   0.0%
Total                                        74.874  100%
================  ======  =========  ======  ======  ======

After the store, the stream pipe is the largest unit. Its 2,216 flops take
6.054 mW, because they are on no clock gate and carry every sample of every
symbol, data symbols included. The lanes follow with 4.810 mW. The slot end
and the ranker work only at the end of a slot and take less than 0.03 mW
each.

5 Clock Gates
=============

The table gives the 72 clock gates in groups of equal gates. The open fraction
is the density of a gate's GCLK over that of clk. Pulses are the gate's GCLK
cycles in the 70,402 ns of the workload. Power is that of the gates, of the
clock tree below them and of their flops, in mW.

==========================================  ===========  =====  ======  =======  ======  =====
Gates                                       Unit         Count  Flops   Open     Pulses  Power
==========================================  ===========  =====  ======  =======  ======  =====
``u_beam_select.u_gate``                    beam select  1      256     0.6616   52,453  0.576
``u_gold.u_front_gate``                     sequence     1      28      0.6616   52,453  0.045
``u_gold.u_sequence_gate``                  sequence     1      79      0.6616   52,453  0.174
``u_gold.u_upper_gate``                     sequence     1      14      0.6616   52,453  0.028
``u_gold.u_engine_gate``                    sequence     1      577     0.0055   439     0.011
``lane[*].u_lane.u_held_gate``              lanes        8      256     0.6616   52,453  0.555
``lane[*].u_lane.u_pair_gate``              lanes        8      272     0.6616   52,453  0.605
``lane[*].u_lane.comb_sums[*].u_gate``      lanes        16     1,280   0.3310   26,245  1.807
``u_store.u_word_gate``                     store        1      128     0.4412   34,981  0.246
``u_store.u_read_gate``                     store        1      128     0.2208   17,509  0.107
``u_store.u_holding_gate``                  store        1      1,024   0.0556   4,405   0.248
``u_power.stage_gate[*].u_gate``            power unit   4      1,040   0.2208   17,509  0.719
``u_accum.u_noise_stage_gate``              accumulator  1      59      0.2208   17,509  0.045
``u_accum.port_bank[*].u_gate``             accumulator  8      2,176   0.0280   2,221   0.350
``u_accum.noise_bank[*].u_gate``            accumulator  8      296     0.0280   2,221   0.053
``u_slot_end.u_gate``                       slot end     1      387     0.0042   333     0.005
``u_rank.u_gate``                           ranker       1      1,024   0.0009   69      0.005
``u_merge.u_clock_gate``                    merge        1      600     0.0048   378     0.048
``u_merge.g_entry[*].u_entry_gate``         merge        8      992     0.00004  3       0.328
Total                                                    72     10,616                   5.955
==========================================  ===========  =====  ======  =======  ======  =====

Names below ``u_core`` leave it out, and each ends in ``u_icg``. The open
fractions follow the workload's symbols. The beam select, three of the four
sequence gates and the lane gates pass the 52,416 cycles of the DMRS symbols,
and each comb gate half of them. The power unit stages, the store's read gate and the noise
stage pass one word per beam and PRB of each second symbol (8 x 273 x 8 =
17,472), and the store's word gate passes that on both symbols of a pair
(34,944). The accumulator banks pass one cycle per PRB of each second symbol
(2,184), and the holding gate one per PRB of each DMRS symbol (4,368). Each of
these counts is 37 pulses over the figure. The lane and power unit enables are
asserted during the compute reset, so these pulses are taken to be the
power-on reset. They were not traced in a waveform.

The gates drive 10,616 of the 13,788 flops. The other 3,172 flops take 7.439
mW: the stream pipe's 2,216 (6.054 mW), the register file's 488 (0.415 mW),
the merge's 140 (0.448 mW), the control's 205 (0.334 mW) and 123 others. No
gate drives an SRAM, so the nine SRAM clock pins toggle on every clk edge.

6 Caveats
=========

The activity comes from a simulation without cell delays, so glitch power is
left out, as the power check notes. The logic and buffer rows are therefore
low. The SRAM rows rest on the typical-only SRAM view, whose clock energy
depends neither on slew nor on the chip enable and is charged on every clk
edge. The SRAM figures, 62.2% of the block, and with them the total are
estimates. The clock pin row is computed from the Liberty energy and the
activity, and was not compared with a per-pin report of the power tool. The
bad-input test ``make test-power-classes`` was run and fails as it should, on
a power table with a repair buffer that its netlist does not hold.
