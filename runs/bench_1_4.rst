.. ============================================================================
.. bench_1_4.rst : one testbench for the 8-beam and the 4-beam block
.. ============================================================================

==============================================
Testbench of Release 1.4 for 8 and 4 Beams
==============================================

1 Result
========

The testbench now serves ``sorrel_bpe`` and the derivative ``sorrel_bpe_b4``,
which is the same RTL with ``BEAMS`` = 4. The block under test is chosen by
the define ``BPE_DUT`` (default ``sorrel_bpe``) and the case folder by
``BPE_CASES`` (default ``tests/cases``). The design description of the
derivative passes ``sorrel_bpe_b4`` and ``tests/cases_b4``. Every run reads ID
after the power-on reset. BEAMS and the SRAM count are taken from the word
read, and the whole word must equal the ID of the block that ``BPE_DUT``
names, 0x5B9E0908 or 0x5B9E0504, so a wrong ID fails every run. The bench
applies the group rule BEAM_GROUP <= 32 / BEAMS - 1 and drives lane l of the
block with beam BEAMS x BEAM_GROUP + l.

On ``sorrel_bpe`` the changed bench gave every function figure of release
1.3 again, with the same mutant draw and the same verdicts. On
``sorrel_bpe_b4`` all ten runs pass and every bar of the function checks is
met. Four mutants of its draw survive, two of them (104 and 110) new at 4
beams (section 7). The table gives the figures of both blocks, with those of
release 1.3 from ``build/signoff/full_r23_13``.

=============================  ================  ================  ==================  =======
Figure                         ``sorrel_bpe``,   ``sorrel_bpe``,   ``sorrel_bpe_b4``   Bar
                               release 1.3       now
=============================  ================  ================  ==================  =======
Bench runs, all passing        9                 9                 10                  12
RTL simulation of all runs     11.1 s            10.7 s            9.8 s               40 s
Lines covered                  100% (902)        100% (902)        100% (902)          90%
Branches covered               100% (307)        100% (307)        100% (307)          90%
Mutants caught, all modules    96.7% (29/30)     96.7% (29/30)     96.7% (29/30)       85%
Mutants caught, control logic  95% (19/20)       95% (19/20)       85% (17/20)         70%
Survivors                      31, 98            31, 98            31, 98, 104, 110
Gate simulation, synthesized   18 of 18 pass     18 of 18 pass     not run
and final netlists
Own list ready after the last  95 cycles         95 cycles         59 cycles           128
DMRS sample
Merge per west word, workload  5 (6)             5 (6)             5 (6)               6
(worst)
=============================  ================  ================  ==================  =======

2 Testbench Changes
===================

The table lists every file of ``tb/`` that differs from commit ``0c68f07``
(release 1.3) and the reason for each change. ``bpe_tb_ahb.svh``,
``bpe_tb_report.svh`` and ``bpe_tb_inject.svh`` are unchanged.

=======================  ==========================================  ==========================================
File                     Change                                      Reason
=======================  ==========================================  ==========================================
``sorrel_bpe_tb.sv``     ``BPE_DUT`` and ``BPE_CASES`` with their    One bench for both blocks. A bench may
                         defaults, the instance named by             not override a parameter, so the block
                         ``BPE_DUT``, the variables ``beams`` and    is chosen by its top module
                         ``srams``, ``read_identity`` in every run,
                         the run ``row``
``bpe_tb_pkg.sv``        ID of each known block, SRAM count of a     The expected ID comes from the block's
                         BEAMS, a flag ``every_beam`` in the symbol  name, not from the word read. The flag
                         record, and ``sample`` takes BEAMS for the  takes one unused record bit, so the case
                         beams of a group                            files of ``sorrel_bpe`` do not change
``bpe_tb_case.svh``      Case files are read from ``BPE_CASES``      Each block has its own expected results
``bpe_tb_flow.svh``      ``read_identity``: ID against the block,    BEAMS and SRAMs from the register, and a
                         BEAMS from bits 7:0, SRAMs from bits 15:8   wrong ID fails
                         checked against ceil(BEAMS x 273 / 256)
``bpe_tb_stream.svh``    ``sample`` gets ``beams``                   Lane l carries beam BEAMS x BEAM_GROUP + l
``bpe_tb_tests.svh``     ID checks against the block's ID. Groups    At 4 beams groups 4 to 7 are legal. Group
                         4, 7 and 8 are written and applied against  8 does not fit the 3-bit field
                         32 / BEAMS - 1, and the boundary set uses   (Sorrel-BPE Interface Specification,
                         the last legal group. ``row_words_leave``   sections 3 and 5.1), so a write of 8
                         and ``forward_word`` return the cycle of    reads back 0 and group 0 is applied. The
                         each word. The run ``row``                  row needs the cycles in which each
                                                                     copy's words leave
=======================  ==========================================  ==========================================

At 8 beams the group checks refuse 4 and 7 with ERROR as before, and the
write of 8 adds one accepted APPLY, taken at a slot start of 64 samples with
ENABLE clear. At 4 beams groups 4 and 7 are both taken in the same way.

3 Cases and Model
=================

``tests/gen_cases.py`` writes ``tests/cases/`` at 8 beams and
``tests/cases_b4/`` at 4 beams. Each run of ``sorrel_bpe`` has a case file of
the same name at 4 beams, with its groups 0 to 3 moved to the last four legal
groups, 4 to 7, and the constant-sample beams of ``band`` moved with them.
``row.hex`` is written at 4 beams only, since the runs of ``sorrel_bpe`` stay
as they were. After ``make cases``, ``git diff --exit-code tests/cases``
returned 0, so the eleven case files of ``sorrel_bpe`` were rewritten byte for
byte.

The model gained ``identity`` and ``sram_count``. ``make model-test`` passed
138 tests. The new tests cover ID and the SRAM count at every BEAMS, the legal
groups at 4 to 8 beams, a group of 8 that does not fit, the beam of each lane
at 4 beams in groups 0, 4 and 7, the top four of all 32 beams at the east end
of a row of eight, and a row of eight with the head off.

4 Row of Eight
==============

The run ``row`` plays a whole row of the derivative on one block, copy by
copy. Every copy sees the same stream, with a strong signal on all 32 beams,
and every copy has WEST_TIMEOUT 64. A head slot first gives the own list
ready time R. Copies 1 to 7 then run with the head off. Copy k gets each west
word in the cycle in which copy k - 1 sent it, taken relative to R, less 2
cycles because its own list is ready 2 cycles later. Each arrival must be at
R + T - 2 or earlier, and the merged words, the counters and REPORT_ERRORS
are checked against the model. The table gives the cycles that the run
printed, relative to each copy's R.

======  ==========  =========  ==================  ===================
Copy    BEAM_GROUP  T          West words          Words leave
======  ==========  =========  ==================  ===================
1       1           80         none                R + 83 to R + 90
2       2           96         R + 81 to R + 88    R + 86 to R + 93
3       3           112        R + 84 to R + 91    R + 89 to R + 96
4       4           128        R + 87 to R + 94    R + 92 to R + 99
5       5           144        R + 90 to R + 97    R + 95 to R + 102
6       6           160        R + 93 to R + 100   R + 98 to R + 105
7       7           176        R + 96 to R + 103   R + 101 to R + 108
======  ==========  =========  ==================  ===================

Copy 1 counts TIMEOUT for its eight ports. Every copy east of it merges all
eight words with no LATE, DUPLICATE or TIMEOUT. The east copy's last west
word comes at R + 103, 71 cycles before R + T - 2.

Copy 4 then takes a compute reset of 16 cycles, 1,500 cycles into its second
DMRS symbol, while the stream runs on. The words of copy 3 for that slot,
from the model, come at copy 3's cycles and leave unmerged within 6 cycles
(UNMERGED 8), and STATUS reads PENDING and HELD. The next slot start takes
the held set, and that slot merges all eight words again. Copy 5 then gets
the same slot with its second DMRS symbol 16 samples short, as a reset copy
west of it leaves it. It counts SHORT, gives no own list and passes the
words that copy 4 sent, each within 6 cycles.

5 Runs
======

The table gives each run of both blocks, from the sign-off bench checks
below (Verilator, ``-O1``).

===========  =============================  =============================
Run          ``sorrel_bpe``: cycles, time   ``sorrel_bpe_b4``: cycles,
                                            time
===========  =============================  =============================
workload     79,291, 1.30 s                 79,255, 0.85 s
head         25,896, 0.25 s                 25,888, 0.25 s
west         65,527, 1.20 s                 65,527, 0.91 s
errors       68,002, 0.79 s                 67,991, 0.58 s
ahb          118,230, 1.29 s                118,143, 1.07 s
resets       292,254, 2.82 s                292,136, 3.12 s
band         114,970, 1.10 s                114,925, 1.08 s
config       93,579, 1.26 s                 93,526, 0.88 s
counters     45,007, 0.67 s                 45,021, 0.34 s
row                                         82,912, 1.06 s
All          10.7 s                         9.8 s
===========  =============================  =============================

The power check takes the run ``workload`` of each block, four back-to-back
slots of two pairs, with groups 1 and 5.

6 Sign-off Runs
===============

Each check of ``sorrel_bpe`` ran alone with six threads, as ``signoff run
signoff/sorrel_bpe.toml --only CHECK -j 6 --out build/h_bench/s8_CHECK``. The
derivative's checks ran together as ``signoff run signoff/sorrel_bpe_b4.toml
--only lock,design,bench,coverage,mutants -j 6 --out build/h_bench/b4_fn``.
The table gives the outcome of each.

=====================  ========  =============================  ======================
Block                  Check     Folder                         Outcome
=====================  ========  =============================  ======================
``sorrel_bpe``         design    ``build/h_bench/s8_design``    PASS, 14 of 14, 21 s
``sorrel_bpe``         bench     ``build/h_bench/s8_bench``     PASS, 13 of 13, 101 s
``sorrel_bpe``         coverage  ``build/h_bench/s8_coverage``  PASS, 3 of 3, 114 s
``sorrel_bpe``         mutants   ``build/h_bench/s8_mutants``   PASS, 2 of 2, 287 s
``sorrel_bpe``         gatesim   ``build/h_bench/s8_gatesim``   PASS, 18 of 18, 963 s
``sorrel_bpe_b4``      lock      ``build/h_bench/b4_fn``        PASS, 3 of 3, 0 s
``sorrel_bpe_b4``      design    ``build/h_bench/b4_fn``        PASS, 14 of 14, 18 s
``sorrel_bpe_b4``      bench     ``build/h_bench/b4_fn``        PASS, 14 of 14, 135 s
``sorrel_bpe_b4``      coverage  ``build/h_bench/b4_fn``        PASS, 3 of 3, 136 s
``sorrel_bpe_b4``      mutants   ``build/h_bench/b4_fn``        PASS, 2 of 2, 386 s
=====================  ========  =============================  ======================

The gate simulation of ``sorrel_bpe`` read the signed-off netlists of r23,
``build/synth/sorrel_bpe.v`` and ``build/layout/final.def``, whose SHA-256
sums in its report equal those of ``build/signoff/full_r23_13``. All nine runs
passed on both netlists from three random starts and from all ones. A second
run of the derivative's design and bench checks on the final files
(``build/h_bench/b4_final``) passed again, with 10.6 s of RTL simulation.

The file ``mutants/mutants.csv`` of ``s8_mutants`` holds the same 53 mutants
with the same verdicts as that of ``build/signoff/full_r23_13``. Five rows
name another run as the first to fail, because the runs finish in another
order: mutants 4, 19 and 24 (``workload`` before, ``counters`` now), 5
(``config`` before, ``ahb`` now) and 97 (``config`` before, ``counters``
now).

7 Survivors
===========

The table gives the survivors of the derivative's draw and the cause of
each.

=========  ==========================================  =================================================
Mutant     Change                                      Cause and answer
=========  ==========================================  =================================================
31         ``rtl/bpe_ahb.sv:270``, ERRORS1 bits 11:10  As at 8 beams, MASK_REJECT is never raised from
           read as 0                                   the ports. The injection run at 4 beams catches
                                                       it (section 8)
98         ``rtl/bpe_lane.sv:112``, lane 1's comb 1    As at 8 beams. The chain of proofs passes at 4
           load without ``rst``                        beams (``runs/proofs_1_4.rst``, section 6)
104        ``rtl/bpe_rank.sv:56``, port 7's entry 3    Changes no output of the ranker (section 6
           never occupied                              of ``runs/proofs_1_4.rst``)
110        ``rtl/bpe_rank.sv:57``, port 1's entry 3    Changes no output of the ranker (section 6
           always passed                               of ``runs/proofs_1_4.rst``)
=========  ==========================================  =================================================

Mutants 104 and 110 act on entry 3 alone, as the mutated netlist shows
(``occupied[3]`` of port 7 forced low, ``passes[3]`` of port 1 forced high).
With ``scan_en`` low the port lists load only on a valid candidate or the
reset. The slot end sends the candidates of lanes 0 to BEAMS - 1 in order,
lane 0 with ``candidate_first``, and a new slot end starts again at lane 0.
Entry 3 is held only once four candidates of a list have entered, and at 4
beams the next candidate is the first of a list, for which ``occupied`` is 0
in the design too. So neither mutant changes a list word at 4 beams. At 8
beams candidates 5 to 8 meet a held entry 3, and the draw of ``sorrel_bpe``
caught both (104 and 109 there, by ``head``). The proofs of
``runs/proofs_1_4.rst``, section 6, show over the slot end and the ranker
with ``scan_en`` low that neither mutant changes an output of the ranker. With ``scan_en`` high the gate
runs every cycle and the lists may differ, which is outside mode ``func``.

8 Injection Run at 4 Beams
==========================

``tests/inject/inject.mk`` takes the block, the build folder and the case
folder from ``BLOCK``, so ``make BLOCK=sorrel_bpe_b4 inject inject-verilator
test-inject`` runs the injection at 4 beams with
``tests/cases_b4/inject.hex``. Both blocks were run into scratch folders with
``make [BLOCK=sorrel_bpe_b4] INJECT_DIR=FOLDER inject inject-verilator
test-inject``. The table gives the results.

=====================  ============================  ===========================================
Block                  Folder                        Result
=====================  ============================  ===========================================
``sorrel_bpe``         ``build/h_bench/inject_8``    3,262 checks, 67,324 cycles, PASS in the
                                                     simulator and in Verilator, each bad input
                                                     failed in both
``sorrel_bpe_b4``      ``build/h_bench/inject_b4``   3,262 checks, 67,301 cycles, PASS in both,
                                                     each bad input failed in both
=====================  ============================  ===========================================

With the mutant 31 copy of ``rtl/bpe_ahb.sv`` in the derivative's file list
(``build/h_bench/mutant31_b4``), both simulators failed at the first count
with bit 2 set::

  FAIL inject cycle 29165: counters after plan 6: expected ... MASK_REJECT 4, read ... MASK_REJECT 0
  RESULT inject: 3262 checks, 194 failures, 67301 cycles

9 Bad Inputs
============

Two scratch inputs showed that the new checks fail. A copy of
``rtl/sorrel_bpe_b4.sv`` with ``BEAMS`` = 8, built under the derivative's
defines (``build/h_bench/bad/wrong_id``), failed both runs that were tried
at their first read::

  FAIL ahb cycle 83: ID reads 0x5b9e0908, block sorrel_bpe_b4 has 0x5b9e0504
  FAIL head cycle 83: ID reads 0x5b9e0908, block sorrel_bpe_b4 has 0x5b9e0504

A row case file with the groups of copies 1 to 7 reversed, so that T falls
from west to east (``build/h_bench/bad/cases_b4``), failed ``row`` with 48
failures, starting with::

  FAIL row cycle 22188: copy 2: west word of port 0 at R + 177, after R + T - 2 = R + 158

10 Not Run
==========

* Gate simulation of ``sorrel_bpe_b4`` and its power on the workload were
  not run here. They ran later in the whole sign-off run on layout b4_5
  (``runs/signoff_b4.rst``): gate simulation passed every run on both
  netlists, and the power is 34.3 mW at TT.
* The sign-off command still counts 98, 104 and 110 as survivors, since its
  draw knows nothing of the proofs. The injection run at 4 beams runs in
  ``make function-checks`` for the derivative, in CI and in ``make
  signoff``.
