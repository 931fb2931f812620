.. ============================================================================
.. release_1_5.rst : clean clone of release 1.5, CI, DRC seeds and hand-off
.. ============================================================================

==========================================
Clean Clone of Release 1.5
==========================================

1 Clean Clone
=============

Two fresh clones of the release commit ``9d0051e``, with the locked files
beside them, rebuilt and signed off the two blocks side by side, so that the
run fitted the session. The first ran ``make signoff`` and was stopped once
``sorrel_bpe`` was done and the derivative's synthesis had begun, then ran
``make BLOCK=sorrel_bpe handoff``. The second ran ``make
BLOCK=sorrel_bpe_b4 signoff`` and ``make BLOCK=sorrel_bpe_b4 handoff``. Both
are the per-block steps of ``make signoff`` and ``make handoff``.

=========================================  ========================  ========================
Step                                       ``sorrel_bpe``            ``sorrel_bpe_b4``
=========================================  ========================  ========================
Synthesized netlist, checksum              ``552836...``, as 1.4     ``5278f2...``, as 1.4
DEF, GDS, netlist, SPEF                    those of r24, byte for    those of b4_6, byte for
                                           byte                      byte
Whole sign-off run                         SIGNOFF PASS, 29 checks,  SIGNOFF PASS, 29 checks,
                                           lock and record included  lock and record included
Own checks, views, models, pair, hand-off  pass                      pass
checks' bad inputs
Function checks (proofs, injection runs)   pass                      pass
ECO rehearsal and its bad patches          pass                      pass
Hand-off, SDC check                        17 files, 0.000 ps        17 files, 0.000 ps
Time (signoff, then handoff)               97 minutes, 1 minute      56 minutes, 1 minute
=========================================  ========================  ========================

The runs began at 23:50 and 00:46 and ended at 01:28 and 01:43, 113
minutes in all, beside CI and the DRC runs of section 3. Each MANIFEST
equals the one that ``make handoff`` wrote in the working build except its
source-revision and layout-folder lines.

2 Continuous Integration
========================

CI (``.ci/run``, ``make ci``) passed on a fresh clone of ``9d0051e`` with an
empty HOME in 32 minutes (1,930 s), beside the clean clone and four DRC runs
of ``sorrel_bpe``. It ran the model tests and the derived top's check, then
both blocks side by side, their placement with the spare islands, the
equivalence of the placed netlists (spares included) and the early sign-off
among them.

3 DRC With Four Further Seeds
=============================

The sign-off DRC runs the kit's deck on 92 of the 456 windows of
``sorrel_bpe`` and 57 of the 285 windows of the derivative a run, and
``--seed`` draws others. On r24 and b4_6 the drc check ran four more times
each, with seeds 15 to 18 and an output folder of its own::

  signoff run signoff/sorrel_bpe_b4.toml --only drc --seed 15 -j 2 --out build/sorrel_bpe_b4/signoff/drc_b4_6_seed15

and the same for the other seeds and for ``sorrel_bpe``
(``build/signoff/drc_r24_seedN``). The table gives each run, the whole
sign-off run's own draw included.

=======================  ============  ======  ==========  =====  ========
Run                      Seed          Result  Windows     Stock  Time (s)
                                                           rules
=======================  ============  ======  ==========  =====  ========
r24, whole run full_l5   the default   PASS    92 of 456   15     3,021
drc_r24_seed15           15            PASS    92 of 456   15     2,173
drc_r24_seed16           16            PASS    92 of 456   16     2,291
drc_r24_seed17           17            PASS    92 of 456   16     2,304
drc_r24_seed18           18            PASS    92 of 456   14     2,288
b4_6, whole run full_l6  the default   PASS    57 of 285   15     2,512
drc_b4_6_seed15          15            PASS    57 of 285   15     1,246
drc_b4_6_seed16          16            PASS    57 of 285   14     1,242
drc_b4_6_seed17          17            PASS    57 of 285   16     1,258
drc_b4_6_seed18          18            PASS    57 of 285   15     1,280
=======================  ============  ======  ==========  =====  ========

The stock rules column counts the rules that stock blocks break too, which
the command reports and does not judge.

Each run found no missing wire, via or pin and no differing cell between the
GDS and the database, and no marker outside the rules that stock blocks
break too.

4 Hand-off
==========

``make handoff`` in the working build wrote both hand-offs from r24 and
b4_6. Its hand-off SDC check gave 0.000 ps against ``constraints/`` for every
port in func and shift at SS, TT and FF in both blocks, and its model and pair
checks repeated the figures of ``runs/signoff_1_5.rst``.

5 Not Checked
=============

Which windows the DRC draws share is not in the command's output. The
rehearsal ECO layouts are not part of ``make handoff``.
