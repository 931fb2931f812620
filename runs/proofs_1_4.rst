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
8 beams. The chain of proofs for survivor 98 and its structural check
belong to the mutant draw of ``sorrel_bpe`` and do not apply to the
derivative (section 3).

``make proofs test-proofs`` chooses its runs by BLOCK. For ``sorrel_bpe`` it
runs the fourteen runs of release 1.3, with the same tasks and engines. For
``sorrel_bpe_b4`` it runs the mask proof, its reach cover and its bad input,
with the register file built at the derivative's BEAMS. Both blocks passed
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
