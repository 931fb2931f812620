.. ============================================================================
.. proofs_1_4.rst : proofs of the 4-beam derivative
.. ============================================================================

===============================
Proofs of the 4-Beam Derivative
===============================

1 Result
========

The derivative ``sorrel_bpe_b4`` is the RTL of ``sorrel_bpe`` with BEAMS = 4.
The proof that no taken set has all eight ports applies to it unchanged in
scope, and it passes at 4 beams. PDR proved it unbounded and converged at
frame 2 in 0.9 seconds. The reach cover and the bad input behave as at
8 beams. The derivative's own draw left survivors 98, 104 and 110, and
section 6 proves each of them at 4 beams: 98 by the chain and the structural
check built at 4 beams, 104 and 110 by proofs over the slot end and the
ranker. Section 3, written before that draw, is superseded by section 6.

``make proofs test-proofs`` chooses its runs by BLOCK. For ``sorrel_bpe`` it
runs the fourteen runs of release 1.3, with the same tasks and engines. For
``sorrel_bpe_b4`` it runs the mask proof, its reach cover and its bad input,
with the register file built at the derivative's BEAMS, and the proofs of
section 6 with their bad inputs. Both blocks passed
``make function-checks`` (section 4).

2 Port Mask of a Taken Set at Four Beams
========================================

2.1 Setup
---------

The wrapper ``formal/mask_legality.sv`` holds ``bpe_ahb`` and
``bpe_cfg_cdc`` as the block top wires them, and now passes its parameter
BEAMS to the register file. ``formal/formal.mk`` reads BEAMS from the
parameter of ``rtl/$(BLOCK).sv`` and picks the tasks of
``formal/mask_legality.sby`` to match: ``legal``, ``reach`` and
``unchecked`` at 8 beams, and ``legal_beams4``, ``reach_beams4`` and
``unchecked_beams4``, which elaborate the wrapper with ``-G BEAMS=4``, at 4
beams. A top of any other width finds no task and stops the run. The
inputs, clocks and the two reset assumptions are those of the proof of
release 1.3 (record "Proofs of the Mask Check and of Survivors 31 and 98",
section 2), since the crossing has no BEAMS parameter and the reset order of
the Sorrel-BPE Specification, section 9.4, holds for both blocks.

At 4 beams the register file differs only in the group rule of APPLY and in
the ID register. The limit BEAM_GROUP <= 32 / BEAMS - 1 becomes 7, which
every value of the 3-bit field meets, so APPLY refuses a set for its port
mask, PRB range or CRB offset alone. The port mask term
``~(&cfg_next.port_mask)`` is the same, and it alone carries the proof.

The reach task gained a second cover for blocks of fewer than eight beams,
``take_last_group``, a take of a set with the last legal group (7 at 4
beams). APPLY refuses groups above 3 at 8 beams, so this cover is reached
only if the register file was built with the derivative's BEAMS. It is not
elaborated at 8 beams, and the reach run of ``sorrel_bpe`` is unchanged.

2.2 Runs
--------

The table gives the runs of ``make -j2 proofs test-proofs
BLOCK=sorrel_bpe_b4 FORMAL_DIR=build/h_formal/b4``, which took 2.7 seconds
of wall time.

================================  ==============  ========  ======  ==============================
Run                               Engine          Depth     Time    Result
================================  ==============  ========  ======  ==============================
mask_legality_beams4              abc pdr         frame 2   0.9 s   PASS, converged
mask_reach_beams4 (cover)         smtbmc z3       12 steps  1.8 s   PASS, both covers reached
mask_legality_unchecked_beams4    abc pdr         15 steps  1.2 s   FAIL as required,
                                                                    ``take_mask_legal``
================================  ==============  ========  ======  ==============================

Both covers were reached at step 12::

  reached cover statement mask_legality.take_seven_ports at mask_legality.sv:144.5-144.73 step 12
  reached cover statement mask_legality.\narrow.take_last_group at mask_legality.sv:151.7-151.98 step 12

The bad input is the copy of ``rtl/bpe_ahb.sv`` without the port mask term
in ``set_legal``, made at run time under ``$(FORMAL_DIR)/mutants/``. PDR
returned a counterexample of 15 steps that ends in a take with the mask
8'hFF, against 12 steps at 8 beams. PDR does not search for the shortest
trace, so the two lengths are not compared further.

2.3 Cover at the wrong width
----------------------------

A scratch run, not kept as a make target, checked that the group cover can
fail. A copy of ``rtl/bpe_ahb.sv`` with MAX_GROUP fixed at 3, the value of
an 8-beam register file, replaced the RTL file in the task
``reach_beams4`` (``build/h_formal/scratch/reach_group3``). smtbmc with z3
searched all 40 steps in 377 seconds and failed as it should::

  reached cover statement mask_legality.take_seven_ports at mask_legality.sv:144.5-144.73 step 12
  unreached cover statements:
    mask_legality.\narrow.take_last_group at mask_legality.sv:151.7-151.98

2.4 Output folders of the bad inputs
------------------------------------

The sby files named their mutant copies under ``build/formal`` while
``formal.mk`` wrote them under ``$(FORMAL_DIR)``. With FORMAL_DIR given on
the command line, the bad inputs then ran on the copies left in
``build/formal`` by an earlier run, or stopped if there were none. Every sby
file now names its copies under ``${FORMAL_DIR}``, which sby expands from
the environment, and ``formal/run_proof.py`` sets it to its ``--out``
folder. The default folder is ``build/formal`` for ``sorrel_bpe`` and
``build/sorrel_bpe_b4/formal`` for the derivative. The sby logs of the runs
below show each copy read from the folder of its own run.

3 Survivor 98 and the Derivative
================================

The chain of section 4 of the record of release 1.3 and its structural
check do not apply to ``sorrel_bpe_b4``, for three reasons.

* Survivor 98 is a mutant of the draw that the sign-off command made on the
  synthesized netlist of ``sorrel_bpe``. The derivative has its own netlist
  and its own draw, whose numbers and sites do not match that draw, so no
  mutant of the derivative is known to be survivor 98.
* The miters of ``lane_ctrl``, ``store`` and ``accum`` fix BEAMS at 8. At 4
  beams the store has five banks instead of nine and another lane order in
  its writes, and the accumulator bank and the control have four lanes, so
  the proofs say nothing about the derivative's units.
* ``formal/mutant_cone.py`` reads the files of ``design.json`` with top
  ``sorrel_bpe`` and follows the sums of lane 1.

Only the lane alone (``lane_outputs``) is the same at both widths, because
``bpe_lane`` has no BEAMS parameter. A survivor of the derivative's draw
must therefore be proved on its own. If it has the effect of survivor 98,
the miters must be elaborated at BEAMS = 4 with that survivor's lane, and
the structural check must read ``design_b4.json`` with top
``sorrel_bpe_b4``. The targets of the chain are defined only for
``BLOCK=sorrel_bpe``, so that they cannot run in the derivative's folder by
mistake.

4 Function Checks of Both Blocks
================================

The top Makefile's ``function-checks`` runs ``make -j2 proofs test-proofs``
and then ``make inject inject-verilator test-inject``. Both blocks were run
with scratch output folders, so that ``build/formal`` and ``build/inject``
of the released block stayed as they were. The machine's load average was
between 7 and 15 from other jobs during these runs.

The table gives the two runs.

===================  ==========================================  =========  ======
Block                Command                                     Wall time  Result
===================  ==========================================  =========  ======
``sorrel_bpe``       ``make function-checks                      362 s      PASS
                     FORMAL_DIR=build/h_formal/sorrel_bpe
                     INJECT_DIR=build/h_formal/inject``
``sorrel_bpe_b4``    ``make function-checks BLOCK=sorrel_bpe_b4  116 s      PASS
                     FORMAL_DIR=build/h_formal/b4_checks
                     INJECT_DIR=build/h_formal/inject_b4``
===================  ==========================================  =========  ======

For ``sorrel_bpe`` the proofs took 252 seconds, nearly all of it in the
store proof, and the injection run 110 seconds with its Verilator build. The
lines of the proofs were::

  mask_legality              abc pdr        PASS         1.0 s
  mask_reach                 smtbmc z3      PASS         1.5 s
  lane_ctrl                  smtbmc z3      PASS        11.9 s
  power                      smtbmc yices   PASS        33.7 s
  accum                      smtbmc z3      PASS        27.0 s
  cone                       yosys          PASS         4.9 s  2 cuts, 0 guarded reads
  mask_legality_unchecked    abc pdr        FAIL         1.2 s  mask_legality.take_mask_legal step 12, on a bad input that must fail
  lane_outputs               smtbmc z3      FAIL         0.7 s  lane_miter.lane_sums_equal step 3, on a bad input that must fail
  lane_ctrl_first_clear      smtbmc z3      FAIL        15.4 s  lane_ctrl_miter.sums_at_prb_end step 19, on a bad input that must fail
  store_holding_open         smtbmc z3      FAIL         3.8 s  store_miter.code_second_word step 7, on a bad input that must fail
  power_stage_early          smtbmc yices   FAIL        15.1 s  power_miter.energy_values step 7, on a bad input that must fail
  accum_update_open          smtbmc z3      FAIL         6.8 s  accum_miter.accumulators step 4, on a bad input that must fail
  cone_slot_start            yosys          FAIL         4.2 s  6 findings, 5 ports, on a bad input that must fail
  store                      smtbmc z3      PASS       250.4 s

These are the fourteen runs of release 1.3 with the same results and
counterexample depths. The store proof took 250 seconds against 90.1
seconds in release 1.3, and the power proof 33.7 against 18.6, which the
load explains. An earlier run of the same command, before the last changes
of the bench, passed in 309 seconds with the store proof at 208 seconds.
The injection run ended with::

  RESULT inject: 3262 checks, 0 failures, 67324 cycles
  inject (simulator): PASS
  inject (Verilator): PASS
  test-inject: PASS (each bad input failed in both simulators)

For ``sorrel_bpe_b4`` the lines were::

  mask_legality_beams4       abc pdr        PASS         1.1 s
  mask_reach_beams4          smtbmc z3      PASS         2.7 s
  mask_legality_unchecked_beams4 abc pdr        FAIL         1.6 s  mask_legality.take_mask_legal step 15, on a bad input that must fail
  RESULT inject: 3262 checks, 0 failures, 67301 cycles
  inject (simulator): PASS
  inject (Verilator): PASS
  test-inject: PASS (each bad input failed in both simulators)

The injection run of the derivative built the bench with
``BPE_DUT=sorrel_bpe_b4`` and the cases of ``tests/cases_b4``.

5 Not Checked
=============

* The chain for survivor 98 and its structural check were not run at 4
  beams (section 3). No survivor of the derivative's own draw has been
  examined here.
* The injection run gave 3,257 checks and 67,307 cycles in release 1.3.
  The bench was being changed for the derivative while these runs were
  made, so the counts above come from that working bench, not from the
  bench of release 1.3.
* The mask proof at 4 beams covers the APPLY check alone, as at 8 beams. The
  other legality rules of the Sorrel-BPE Interface Specification, section
  5.1, among them the group limit of 7, were not proved.
* The proof reads BEAMS from the block's top and builds only the register
  file and the crossing with it. That the top passes BEAMS to ``bpe_ahb``
  is read from the RTL.

6 Survivors of the Derivative's Draw
====================================

6.1 Result
----------

The mutant check of ``sorrel_bpe_b4`` (record "Testbench of Release 1.4 for
8 and 4 Beams", section 7) leaves four survivors. Mutant 31 is the ERRORS1
read of sorrel_bpe's draw and is caught by the injection run at 4 beams.
The other three are now proved to change no output of the block in mode
``func`` after a reset at the start, with the runs below. This section
supersedes section 3 and the first item of section 5.

The table gives each survivor and the proofs that answer it.

=========  ==========================================  ==================================================
Mutant     Change                                      Proofs
=========  ==========================================  ==================================================
98         ``rtl/bpe_lane.sv:112``, lane 1's comb 1    The chain of release 1.3 with its miters at
           load without ``rst``                        4 beams, and the structural check on the
                                                       derivative's top (section 6.4)
104        ``rtl/bpe_rank.sv:56``, ``occupied[3]`` of  ``rank_last_free``: the ranker's outputs are
           port 7 forced low                           equal to the design's in every cycle
110        ``rtl/bpe_rank.sv:57``, ``passes[3]`` of    ``rank_last_passed``: the same for this mutant
           port 1 forced high
=========  ==========================================  ==================================================

``make proofs test-proofs BLOCK=sorrel_bpe_b4`` now runs all of them with
their bad inputs. The run of ``make -j2 proofs test-proofs
BLOCK=sorrel_bpe_b4 FORMAL_DIR=build/h_formal6/b4`` took 162 seconds of
wall time at a load average of 13 to 16 from other jobs. The longest run,
a bad input of the ranker proof, took 82 seconds there and 88 seconds in the
function checks below, so every run stays in the two targets.
``make function-checks BLOCK=sorrel_bpe_b4
FORMAL_DIR=build/h_formal6/b4_checks INJECT_DIR=build/h_formal6/inject_b4``
passed in 298 seconds with the same results and the injection run of
section 4 (3,262 checks, 0 failures, 67,301 cycles, each bad input failed
in both simulators).

6.2 Sites of mutants 104 and 110
--------------------------------

The draw works on the flattened RTL as Yosys reads it. In its mutated
netlist (``build/h_bench/b4_fn/mutants/mutated.v``) the names are lost, so
the sites were read from the cells. ``_03661_`` is ``candidate_first``, and
each of the 32 pairs of port and entry has its own inverter of it. The wire
that collects ``list_words`` (``_11466_``, 992 bits) starts with the beam and
power of port 7's entry 3 (``_03654_``, ``_03660_``), and the block of port 1
starts with those of its entry 3 (``_03594_``, ``_03600_``). The comparators
with these powers identify the held bits of the two entries::

  assign _04787_ = _03661_ | _04840_[104];
  assign _02603_ = ~ _04787_;
  assign _02604_ = _03656_[3] & _02603_;        // port 7, occupied[3]

  assign _02446_ = _03595_[3] & _02445_;        // port 1, occupied[3]
  assign _02447_ = ~ _02446_;
  assign _02448_ = _03665_ > _03600_;
  assign _04794_ = _02447_ | _04840_[110];
  assign _02449_ = _04794_ | _02448_;           // port 1, passes[3]

Each mutant feeds one cell, so the RTL copies that ``formal/formal.mk``
makes change one term for one port and entry::

  occupied[i] = held[i] & ~(candidate_first | ((q == 7) && (i == 3)));      (104)
  passes[i]   = ~occupied[i] | ((q == 1) && (i == 3)) | (candidate_power[q] > power[i]);   (110)

6.3 Ranker proof
----------------

``formal/rank_miter.sv`` holds one ``bpe_slot_end`` at BEAMS = 4 driving
two ``bpe_rank`` copies, the design and the mutant, and asserts in every
cycle after the start that ``list_ready``, ``list_slot`` and the 992 bits
of ``list_words`` are equal. The slot end's ``start``, ``trigger_slot``, port
and noise sums, ``port_mask``, ``report_shift`` and the ranker's
``beam_group`` are free in every cycle, and the compute reset is high in the
first three cycles (``formal/start_reset.sv``) and free afterwards.
``scan_en`` is low in all three units (mode ``func``). The slot end reads
``list_ready`` only for ``list_pending``, which no candidate output depends
on, so one slot end serves both copies and takes the design's
``list_ready``.

The proof is a k-induction run (smtbmc, z3) at k = 1 on these lemmas,
asserted and proved with the rest:

* the read index, the read stage and the debias stage hold a contiguous run
  of positions since the last read start, and every lane in them is at most
  3,
* a valid candidate carries ``candidate_first`` exactly when its lane is 0,
* port 0's held bits are the first n entries, where n is the lane of a
  valid candidate that is not the first of a list, and otherwise one more
  than the lane of the last candidate, unless the list is empty,
* a beam of lane l > 0 in the debias stage follows the candidate of lane
  l - 1, and the list then holds l entries,
* every port's held bits equal port 0's, and the held bits, beams and
  powers of the two copies are equal.

By the third lemma a candidate that is not the first of a list finds at
most three entries, so ``held[3]`` is 0 and both mutants give the design's
``occupied[3]`` and ``passes[3]``. A candidate that is the first of a list
sees ``occupied`` low in the design too, and the ranker's registers load
only on a valid candidate or the reset.

On the bad input the slot end sends every port of a beam as a candidate
(``candidate_valid <= debias_valid`` in place of ``candidate_end``). Run
without the lemmas as a bounded check of 24 steps, both tasks failed at
step 19. The candidates start at step 14, ``candidate_first`` keeps its
start value 0 until the first beam's last port, and the fifth candidate
meets a full list. In the trace of 104 the mutant's entry 3 of port 7 takes
that candidate and the design's keeps its beam::

  port_list[7].held   design 1111   mutant 1111   (step 18)
  port_list[7].beam   design 0x24110   mutant 0xc4110   (step 19)

The mutants reach the rest of the block only through the three outputs of
``bpe_rank``, so equal outputs leave every port of the block as it is.

6.4 Chain for survivor 98 at four beams
---------------------------------------

Mutant 98 of the derivative's draw is the same change at the same site as
survivor 98 of sorrel_bpe. The chain of record "Proofs of the Mask Check and
of Survivors 31 and 98", section 4, was run at 4 beams as follows.

=====================  ===================================================================
Part                   At 4 beams
=====================  ===================================================================
``lane_ctrl``          ``formal/lane_ctrl_miter.sv`` with BEAMS = 4, task
                       ``comb_reset_beams4`` of ``formal/lane_ctrl.sby``
``store``              ``formal/store_miter.sv`` with BEAMS = 4 and the lemmas for fewer
                       than eight beams (below), task ``design_beams4`` of
                       ``formal/store.sby``
``power``              ``formal/power.sby`` unchanged, since ``bpe_power`` has no BEAMS
``accum``              ``formal/accum_miter.sv`` with BEAMS = 4, task ``design_beams4`` of
                       ``formal/accum.sby``
Structural check       ``formal/mutant_cone.py`` unchanged, reading the derivative's top
                       with its module renamed ``sorrel_bpe`` in place of
                       ``rtl/sorrel_bpe.sv``. The file list of ``design_b4.json`` is that of
                       ``design.json`` with this file alone replaced
=====================  ===================================================================

The store miter needed two changes of its lemmas. At 8 beams the serializer
ends with ``word_lane`` wrapped to 0, and the lemma said so. At 4 beams it
ends at 4, which the lemma now allows, and while the serializer is active
``word_lane`` lies between 1 and 3. The induction then failed on
``u_store_design.word``. A reset while the serializer is idle loads the word
register from ``holding[word_lane]``, that is ``holding[4]``, outside the
4-entry array. The model leaves those bits free in each copy. The word is
read only with ``code_valid`` or ``ram_we`` high, and both follow a
serializer step that loads it again, so the miter tracks a load from
outside the array and compares the word only after the next step. It
asserts that ``code_valid``, ``ram_we`` and an active write sequence are low
until then. A reset of two cycles or more loads the word again from
``holding[0]``, so the state does not outlast a reset of the specified
length.

The structural check at 4 beams follows 49,182 bits (50,374 at 8 beams),
with the same result as at 8 beams: cuts at ``sram_wdata`` from cycle 3 and
at ``accumulators`` from cycle 6, the conditional boundaries crossed only
into the proved units, no cell outside the four units and no port reached,
and every shared input outside the cone. Its bad input, the slot end's
start also taken from a bit of lane 1's sums, fails with the same six
findings as at 8 beams.

The three miters take BEAMS as a parameter, and the tasks with the suffix
``_beams4`` elaborate them with ``-G BEAMS=4``. The store miter chooses its
lemmas on ``word_lane`` and the word register by BEAMS in two generate
blocks, those above at fewer than eight beams and the lemmas of release 1.3
at eight, and shares the rest. The runs of section 6.5 were made with an
earlier form of these files, a separate store miter for 4 beams
(``store_miter_beams4.sv``) and copies of the other two miters with BEAMS
set to 4, made at run time. With the folded files, ``make -j2 proofs
test-proofs BLOCK=sorrel_bpe_b4 FORMAL_DIR=build/h_fold/b4`` gave every
result of section 6.5 again, with the same engines and counterexample
steps, in 150 seconds of wall time. The same command for ``sorrel_bpe``
(``FORMAL_DIR=build/h_fold/s8``) gave the fourteen results of release 1.3
in 126 seconds. ``make function-checks`` passed for both blocks with the
same results (``FORMAL_DIR=build/h_fold/s8_checks`` and
``build/h_fold/b4_checks``, 238 and 276 seconds), and the injection run
gave 3,262 checks, 0 failures and 67,324 and 67,301 cycles, as in section 4.

6.5 Runs
--------

The table gives the runs of ``make -j2 proofs test-proofs
BLOCK=sorrel_bpe_b4 FORMAL_DIR=build/h_formal6/b4``.

==============================  ==============  ========  ======  ===========================
Run                             Engine          Depth     Time    Result
==============================  ==============  ========  ======  ===========================
mask_legality_beams4            abc pdr         frame 2   0.9 s   PASS
mask_reach_beams4 (cover)       smtbmc z3       12 steps  2.2 s   PASS, both covers reached
lane_ctrl_beams4                smtbmc z3       k = 3     10.6 s  PASS
store_beams4                    smtbmc z3       k = 3     45.8 s  PASS
power                           smtbmc yices    k = 1     28.4 s  PASS
accum_beams4                    smtbmc z3       k = 1     7.2 s   PASS
cone_beams4 (structural)        yosys           none      4.3 s   PASS, no path past the cuts
rank_last_free                  smtbmc z3       k = 1     4.6 s   PASS
rank_last_passed                smtbmc z3       k = 1     6.0 s   PASS
==============================  ==============  ========  ======  ===========================

Each bad input is a copy of one RTL file with one change. The table gives
the change and the assertion that failed.

==============================  ===========================================  ======  =========================
Run                             Change                                       Time    Failed assertion
==============================  ===========================================  ======  =========================
mask_legality_unchecked_beams4  APPLY without the port mask check            1.2 s   take_mask_legal, step 15
lane_outputs                    comb 1 load without ``rst`` (survivor 98)    0.7 s   lane_sums_equal, step 3
lane_ctrl_first_clear_beams4    first sample no longer clears the sums       13.9 s  sums_at_prb_end, step 19
store_holding_open_beams4       holding registers load in every cycle        3.5 s   code_second_word, step 7
power_stage_early               squarer inputs load on code_valid            14.9 s  energy_values, step 7
accum_update_open_beams4        port sums update in every cycle              3.2 s   accumulators, step 4
cone_beams4_slot_start          a lane 1 sum bit also starts the slot end    4.8 s   6 findings, 5 ports
rank_last_free_every_port       every port of a beam sent as a candidate     81.6 s  rank_outputs, step 19
rank_last_passed_every_port     the same, with mutant 110                    63.3 s  rank_outputs, step 19
==============================  ===========================================  ======  =========================

6.6 Engines tried
-----------------

The ranker miter was first given to abc pdr without lemmas. PDR was still
adding frames after 9.5 minutes (frames 37 and 36 for the two mutants),
and with the slot end's ``candidate_power`` cut into a free input, at frame
32 after 7 minutes. Both runs were stopped. The k-induction run with the
lemmas of section 6.3 passes at k = 1 and at k = 2.

A first bad input let the slot end never flag a list's first candidate
(``candidate_first <= 1'b0``). A list then fills only after four beams and
overflows at the first beam of the next slot end, at step 54. PDR found
that trace for mutant 110 in 286 seconds. smtbmc with z3 or Yices and abc
bmc3 reached only steps 18 to 23 in their first minute. It was replaced
by the bad input above, which fails at step 19, because a bad input above
three minutes would leave the target.

6.7 Runs of sorrel_bpe
----------------------

``formal/formal.mk`` now keeps the copies that both blocks use outside the
part for ``sorrel_bpe``, and the targets of the derivative in a part of
their own. The commands that ``make -n proofs test-proofs`` and ``make -n
function-checks`` print for ``sorrel_bpe`` are the same as before the
change, line for line (checked against a copy of the tree with the former
``formal.mk``). No other file that these runs read was changed. ``make
-j2 proofs test-proofs FORMAL_DIR=build/h_formal6/sorrel_bpe`` gave the
fourteen results of section 4 again, with the same counterexample depths,
in 216 seconds (store proof 213.8 seconds).

6.8 Not checked
---------------

* The sites of mutants 104 and 110 were read from the mutated netlist by
  hand (section 6.2). The proofs run on RTL copies with the same change,
  not on that netlist.
* The sign-off command's own analysis does not read these proofs and still
  counts 98, 104 and 110 as survivors.
* ``scan_en`` is low in the ranker proof. With it high the ranker's clock
  gate opens in every cycle and the lists may differ, as noted in the bench
  record.
* The chain for 98 at 4 beams rests on the same reading as at 8 beams
  (record of release 1.3, section 5), and its power proof on Yices alone.
* The out-of-range read of ``holding[4]`` in ``bpe_store`` during a reset
  at 4 beams is harmless as argued in section 6.4, but it is an X source in
  simulation after a reset of one cycle. The RTL was not changed.
