.. ============================================================================
.. release_1_8.rst : clean clone and CI of release 1.8
.. ============================================================================

==================================
Clean Clone and CI of Release 1.8
==================================

1 Clean Clone
=============

A clean clone of commit ``c7832d8``, with the locked files beside it, ran
the three layouts side by side (``make BLOCK=... layout``), then
``make BLOCK=... signoff-block SIGNOFF_JOBS=5`` for the three levels side by
side, and then ``make handoff``. Each signoff-block runs the whole sign-off
command, the level's own checks, the views, the hand-off checks' bad inputs,
the function checks and the ECO rehearsal with its bad patches.

The layouts came out byte for byte those of the recorded runs r26, b4_8 and
g3. The table gives the first 16 hex digits of each final file's sha256.

==================  ==================  ==================  ==================
File                r26                 b4_8                g3
==================  ==================  ==================  ==================
``final.def``       32046e46044e9fe5    76182ea8ca673c06    b7ff2011f1226d51
``final.gds``       903052f8315db9cf    9165668f457590f7    cf8b238342b0c94a
==================  ==================  ==================  ==================

The whole sign-off command gave SIGNOFF PASS for all three with the record
check against ``runs/signoff.csv`` (29, 29 and 30 checks, record 19 of 19
items each), in 64, 49 and 68 minutes side by side. The own checks, the
views and the hand-off checks' bad inputs passed. The function checks then
failed at every level on the bad input of the own fault tests:

.. code-block:: text

   1 out of 11 hunks FAILED -- saving rejects to file rtl/bpe_ctrl.sv.rej
   FAULTS FAIL: tests/cases/faults_reverted.patch does not apply to rtl/

Commit ``c7832d8`` had rewritten one comment of ``rtl/bpe_ctrl.sv`` inside
a hunk of that patch, and the patch had not been made again. Commit
``53796ed`` makes it again from the RTL (``git diff HEAD c15ab26 -- rtl``),
and its patched copy equals the RTL of ``c15ab26``. The same clone, moved to
``53796ed``, ran the rest of the signoff-block target for each level
(``make BLOCK=... function-checks eco-patch test-eco-patch``) in 4 minutes.
Every proof, the injection run, the reset phase sweep, the own fault tests
and the ECO rehearsal passed with their bad inputs at every level.
``make handoff`` wrote the three hand-offs after the first pass (hand-off
SDC, model and pair checks passed, and the speed grade's LEF equals that of
``sorrel_bpe``). The clone took 1 h 40 min up to the hand-offs.

2 CI
====

``.ci/run`` ran on fresh clones with an empty HOME and only the system's
paths. Commit ``182b4b6`` passed in 1,306 s beside the clean clone's
layouts. The own testbenches were then folded (the fault tests take the
Gold sequence and saturation from the testbench's package, and both own
benches share ``tests/bench_ports.svh``), and the bad input's patch was made
again. The fault tests and the reset phase sweep passed with their bad
inputs at every level after each step, and commit ``38e707f`` passed CI in
1,331 s (22 minutes). The later commits change documents alone.
