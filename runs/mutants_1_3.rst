.. ============================================================================
.. mutants_1_3.rst : mutant draw and sign-off of release 1.3
.. ============================================================================

==========================================
Mutant Check and Sign-off of Release 1.3
==========================================

1 Result
========

Release 1.3 strengthens the testbench around the two survivors of the
release 1.1 mutant draw and signs off layout r23 again with it. The RTL,
constraints, flow and layout are those of release 1.2.

The whole sign-off run on r23 with the new bench gave SIGNOFF PASS, with 28
checks passed, the lock and the ``die_area_um2`` goal among them (``signoff
run signoff/sorrel_bpe.toml --record -j 8 --out build/signoff/full_r23_13``,
from commit ``22ebe91``, 40 minutes). The lines of the checks that the bench
feeds were::

  PASS  design       14 of 14 items passed, 73 s
  PASS  coverage     3 of 3 items passed, 435 s
  PASS  bench        13 of 13 items passed, 450 s
  PASS  gatesim      18 of 18 items passed, 1801 s
  PASS  mutants      2 of 2 items passed, 1992 s
          note: survivor 31 (all): rtl/bpe_ahb.sv:270: the case match for
          'read_value[15:0] = status_counters[47:32];' stuck at 0, in the logic
          of u_ahb.read_value
          note: survivor 98 (control): rtl/bpe_lane.sv:112:
          u_core.lane[0].u_lane.rst stuck at 0 in '(valid & (comb == 1'(d))) |
          rst', in the logic of u_core.lane[1].u_lane.comb_sums[1].load
  SIGNOFF PASS sorrel_bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record wrote the same 17 figures to ``runs/signoff.csv`` as the run of
release 1.2, so the file did not change. Every figure of the layout (slack,
power, IR drop, cells) is the same as in that run.

2 Mutant Draw Before and After
==============================

The draw depends on the RTL alone, so the new bench met the same 30 mutants
over all modules and the same 20 in control logic. The table compares the
whole runs of release 1.2 (``build/signoff/full_r23``) and release 1.3
(``build/signoff/full_r23_13``).

==========================  ==================  ==================  =========
Figure                      Release 1.2         Release 1.3         Bar
==========================  ==================  ==================  =========
All modules                 96.7% (29/30)       96.7% (29/30)       85%
Control logic               95% (19/20)         95% (19/20)         70%
Proved equivalent           2                   2
Set aside by rule           1 (and 14 redrawn)  1 (and 14 redrawn)
Survivors                   31, 98              31, 98
Lines covered               100% (902)          100% (902)          90%
Branches covered            100% (307)          100% (307)          90%
RTL simulation of all runs  10.6 s              11.1 s              40 s
==========================  ==================  ==================  =========

One verdict moved to another run: mutant 110 (``rtl/bpe_rank.sv``, the
condition of the list slot's load inverted) is now first caught by the new
run ``counters``, which reads LIST_SLOT up to 255, and was caught by ``ahb``
before. No mutant that was caught before survived.

The sign-off command counts both survivors again, and its figures cannot
change for them. Neither can be caught by a run of the sign-off bench:

* Survivor 31 acts only when MASK_REJECT has counted to 4 or more, and no
  sequence at the ports raises MASK_REJECT (section 3). The bench of the
  sign-off command must not reach inside the design, and its mutant runs use
  a flattened netlist without internal names, so the fault-injection run that
  catches it cannot be one of its runs.
* Survivor 98 changes no port (section 4).

3 Survivor 31
=============

The mutant's effect was found with Yosys on the sign-off command's mutated
netlist, with the mutant off and on (record "Proofs of the Mask Check and of
Survivors 31 and 98", section 3). It forces bits 11:10 of the ERRORS1 read
to 0 and changes nothing else. Those are bits 3:2 of MASK_REJECT. The record
of release 1.1 had inferred bits 15:8 from the bench, which was too wide.

An unbounded proof (``make proofs``, ``mask_legality``) shows that no set
with all eight ports is ever taken from the ports, once both resets have
acted in the order of the Sorrel-BPE Specification, section 9.4. MASK_REJECT
therefore stays 0 in operation, and the mutant changes no port. The same
proof fails when APPLY's mask check is taken out.

The second check at the take is now tested as designed by a fault-injection
run (``make inject`` in the simulator, ``make inject-verilator`` in
Verilator; record "Fault Injection: the Port Mask Check at the Take"). It
forces a mask of eight ports onto the holding set while a request is
pending, and checks against the model that MASK_REJECT counts, the take is
acknowledged, PENDING clears and the old set stays in force, that a forced
mask of seven ports is taken, and that MASK_REJECT saturates at 255. On a
copy of the RTL with the mutant applied by hand, both simulators failed the
run at the first read of MASK_REJECT 4::

  FAIL inject cycle 29168: counters after plan 6: expected ... CUT 0 MASK_REJECT 4, read ... CUT 0 MASK_REJECT 0
  RESULT inject: 3257 checks, 194 failures, 67307 cycles
  BENCH FAIL

Survivor 31 is caught by the injection run and proved to change no port.

4 Survivor 98
=============

The bench first tried to tell the mutant apart. The run ``counters`` resets
the compute side 1,501 cycles into a first DMRS symbol and 1,507 cycles into
a second, each followed by a full slot whose lists are checked against the
model. On a copy of the RTL in which every
lane's comb sums lose the reset term (a superset of the mutant), the runs
``counters``, ``resets`` and ``config`` passed. The sums are read only
through ``first ? '0 : acc``, and ``first`` is high at the first two
positions of every PRB, so no run can see what the sums held in reset.

The mutant was then proved equivalent to the design at the block's ports
(record "Proofs of the Mask Check and of Survivors 31 and 98", section 4).
The lane alone differs from the design at its own output, because its sums
are visible in reset. A chain of four unbounded proofs (``lane_ctrl``,
``store``, ``power``, ``accum``) carries the equality from the lane through
the store, the power unit and the accumulators, each proof assuming only
what the one before it proves, and each seen to fail on a copy with one
change. A structural check with Yosys (``cone``) then walks the fan-out of
the mutated registers over the whole block and finds that every path to a
port, or to a register outside those four units, passes a boundary that the
proofs hold equal. It fails as required on a copy in which a lane sum feeds
the slot end directly. The result holds from equal start states in
``func``, with the compute reset high for the first three cycles.

Three points rest on reading the RTL and models rather than on a tool: the
boundary tables of the structural check are copied from the proofs'
wrappers, the lane proof's end-of-PRB signal is taken to be the store's
``done_1``, and the SRAM is taken to read its address only with its chip
enable high, as its model does. The power proof was decided by Yices alone.
Survivor 98 is listed as equivalent, with these points.

5 The Same Hole Elsewhere
=========================

The record "Register and Counter Reach of the Bench" lists every event
counter, status bit and readable register field with the run that takes it
away from its reset value and reads it. Before release 1.3 the bench never
read STATUS.PENDING as 1, read STATUS.HELD as 1 without checking it, never
read bit 7 of LIST_SLOT as 1, and took only UNMERGED to 255. The new run
``counters`` closes these gaps. It takes SHORT, SKIPPED, UNPAIRED, DUPLICATE
and LATE to 255 and reads each at 255 after exactly 255 events and again
after more, and MASK_REJECT reaches 255 in the injection run. Removing the
counters' saturation, or forcing STATUS bit 1 to 0, on copies of the RTL made
the run fail.

EXTRA, CUT and TIMEOUT are read at 1, 1 and 5 at most, because 255 of their
events would cost about 836,000, 1,670,000 and 210,000 cycles. The upper bits
of their read paths are not checked by a run.

6 Bench Changes
===============

No existing run, check or case file changed, and ``make cases`` writes every
existing case file byte for byte as before. The table lists the diff of
``tb/``, ``tests/cases/`` and ``design.json`` against release 1.2
(``git diff --stat 18bdf0e``).

==============================  ==========  ============================================
File                            Lines       Change
==============================  ==========  ============================================
``design.json``                 1 changed   Run ``+test=counters`` added
``tb/sorrel_bpe_tb.sv``         3 added     Include of the injection task, two dispatch
                                            lines
``tb/bpe_tb_tests.svh``         109 added   Run ``counters`` and its tasks
``tb/bpe_tb_inject.svh``        74, new     Task of the injection run
``tests/cases/counters.hex``    1,001, new  Case file of ``counters`` (model)
``tests/cases/inject.hex``      621, new    Case file of the injection run (model)
``tests/cases/inject_bad.hex``  621, new    Bad input of the injection run
==============================  ==========  ============================================

Outside these, ``tests/inject/`` holds the top that forces the holding set,
``formal/`` the proofs, and ``model/bpe_model.py`` one new call that replaces
the mask of the held set, with two model tests.


7 Clean Clone of the Release
============================

A clean clone of the release commit ``0c68f07``, with the locked files
beside it, ran ``make signoff`` and then ``make handoff`` in 48 minutes
(2,864 s). Synthesis and ``make layout`` rebuilt the netlist, DEF, GDS,
Verilog and SPEF of r23 byte for byte. The whole sign-off run gave SIGNOFF
PASS with 29 checks passed, the lock and the record among them, with the
same two survivors::

  PASS  mutants      2 of 2 items passed, 1108 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sorrel_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block's own checks passed, and so did the new function checks: every
proof passed, every bad input of the proofs failed as required, and the
injection run passed in the simulator and in Verilator while its bad inputs
failed. ``make handoff`` wrote the 17 files and a MANIFEST equal to that of
release 1.2 except its source-revision line.

CI (``.ci/run``, ``make ci``) passed on a fresh clone of ``0c68f07`` with an
empty HOME in 16 minutes (967 s), partly beside that run.

``make release-inputs RELEASE_COMMIT=18bdf0e RELEASE_ARGS=--bench-release``,
with r23's stage stamps and the report of this release's whole run, listed
52 changed files since release 1.2. Seven are inputs of the bench alone (the
bench entry of ``design.json``, three files of ``tb/`` and three case
files), and none is an input of the synthesis, the layout or the rest of
the sign-off. From ``22ebe91``, the commit of the whole run, to ``0c68f07``
no input of that run changed.
