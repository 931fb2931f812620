.. ============================================================================
.. release_1_7.rst : clean clone, drop-in checks, DRC seeds and CI
.. ============================================================================

==========================
Release 1.7 Rebuilt
==========================

1 Clean Clone
=============

A clean clone of commit ``0ce4e4b``, with the locked files of release 1.7
beside it, rebuilt the three levels and signed them off. ``make layout``
built r25 first, so that the speed grade's frozen check had its start, and
then ``make signoff BLOCK=X SIGNOFF_JOBS=5`` ran for the speed grade and the
derivative side by side, and for ``sorrel_bpe`` once their memory allowed.
``make handoff`` followed for the three levels.

=====================  ==========================  ==========================
Step                   Ended (UTC)                 Result
=====================  ==========================  ==========================
Start                  14:01:52
``make layout``        14:06:46                    r25
``sorrel_bpe_b4``      15:21:15                    rc 0
``sorrel_bpe_1g25``    15:35:35                    rc 0
``sorrel_bpe``         15:37:21                    rc 0
``make handoff``       15:39:08                    rc 0, 1 h 37 min in all
=====================  ==========================  ==========================

Every whole run gave SIGNOFF PASS with its record check: 29 checks for
``sorrel_bpe`` (49 minutes), 29 for ``sorrel_bpe_b4`` (53 minutes) and 30
for ``sorrel_bpe_1g25`` (65 minutes, the frozen check included), each
measuring its 19 recorded figures again within the band. The own checks of
every level passed: clock tree, SLVT share, scan shift, four-state, gate
enables, SRAM hold, power classes, spare check, views, model check, pair,
the bad inputs of the hand-off checks, the proofs, the injection run, the
reset phase sweep and the ECO stage's rehearsal with its bad patches. The
layouts came out byte for byte those of the recorded runs (final DEF
``b0c5538e...``, ``a05b6f86...`` and ``8c402e99...``).

.. code-block:: text

   SIGNOFF PASS sorrel_bpe_b4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrel_bpe_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sorrel_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   manifest: 18 files in build/sorrel_bpe_1g25/handoff/MANIFEST

The three hand-offs hold GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF,
func and shift SDC at each corner, the model, pair and SDC check reports and
a MANIFEST naming revision ``0ce4e4b``. The hand-off SDC check found 0.000
ps of difference in func and shift at SS, TT and FF for every level. The
speed grade's folder also holds the drop-in report: its LEF equals that of
``sorrel_bpe`` in size, pins, layers, shapes and supply pins (2,486 pins),
and a copy with ``stream_out_iq[0]`` moved by one M4 track (0.048 um) failed
the check, as it must. Its MANIFEST names the grade, its 800 ps period and
``sorrel_bpe`` as the level that shares the macro name.

The speed grade's own checks on g2 gave these figures, beside those of
r25 and b4_7 in ``runs/signoff_1_7.rst``, section 3.

=====================================  ===========================
Check                                  g2
=====================================  ===========================
Clock tree, ``clk``, SS: insertion     315.9 / 36.8 / 53.0 ps
max / skew / pin slew
Clock tree, TT / FF: insertion max,    233.4, 28.6 / 187.5, 24.3
skew
Clock gate enables, setup at SS /      90 gates, +95.5 / +90.8
hold at FF
SRAM input hold at FF                  +8.4 ps
Scan shift through every chain         pass, 15,967 flops
SLVT share                             5.9%
Spare check, worst distance            15.5 um
Models less block at 800 ps,           0.51 / 0.33 / 0.31 ps
SS / TT / FF
Abutted pair at 800 ps, setup SS /     +352.3 / +56.8 ps (models),
hold FF                                +352.9 / +56.7 ps (flat)
=====================================  ===========================

The commits after ``0ce4e4b`` change the text of the pending row, add the
make targets ``drc-seeds`` and ``placed-paths``, fold the simulator runs of
the injection run and the reset phase sweep into one function, and the
documents and records. The folded runs were repeated on the final commit
(section 5).

2 Drop-in Against the SoC Row
=============================

The SoC's rows hold release 1.6's r24e1, whose pins and outline are r24's.
The drop-in check compared the DEF of r25 once with those of r24 and r24e1,
from the clean clone of release 1.6 (commit ``4aeb83f``):

.. code-block:: text

   make check-lef-dropin DROPIN_REFERENCE=<release 1.6>/build/layout/final.def \
     DROPIN_CANDIDATE=build/layout/final.def

   design          sorrel_bpe                    sorrel_bpe                    same
   die area (um)   0.000 0.000 187.704 236.250   0.000 0.000 187.704 236.250   same
   signal pins     2484                          2484                          same
   supply pins     VDD VSS                       VDD VSS                       same
   drop-in: PASS (2486 pins with their shapes and the outline are equal)

The same check against r24e1's DEF passed with the same lines. r25 is
therefore a drop-in for the row that holds r24e1, and the speed grade's
frozen check and hand-off check hold g2 to r25 (``runs/signoff_1_7.rst``).

3 DRC on Further Seeds
======================

``make BLOCK=sorrel_bpe_1g25 drc-seeds`` ran the sign-off DRC on g2 with
seeds 19 to 22. Each passed, on 92 of the die's 456 windows, with the kit's
stock markers not judged. Seeds 21 and 22 were stopped once when memory ran
short beside the clean clone's three sign-off runs, and ran again after.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2180 s   (seed 19)
   PASS  drc          3 of 3 items passed, 2145 s   (seed 20)
   PASS  drc          3 of 3 items passed, 1601 s   (seed 21)
   PASS  drc          3 of 3 items passed, 1528 s   (seed 22)

On r25 and b4_7 of the clean clone, byte for byte the recorded layouts, the
same four seeds ran with ``signoff run signoff/BLOCK.toml --only drc --seed
N -j 2``, eight side by side, and each passed: 92 of r25's 456 windows and
57 of b4_7's 285 windows a seed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1658 s   (r25, seed 19)
   PASS  drc          3 of 3 items passed, 1662 s   (r25, seed 22)
   PASS  drc          3 of 3 items passed, 1043 s   (b4_7, seed 19)
   PASS  drc          3 of 3 items passed, 1049 s   (b4_7, seed 22)

4 Continuous Integration
========================

A fresh clone of commit ``6570ae8`` ran ``.ci/run`` with an empty HOME and
only the system's paths (``env -i PATH=/usr/local/bin:/usr/bin:/bin``), so
that the system's Python, which refuses pip, took NumPy and pytest from
Debian. It passed in 1,237 s (21 minutes), with the three levels side by
side and the whole sign-off run of g2 beside it for most of that time. A
first clone of the commit before it stopped after one second, because pip
was refused and ``.ci/run`` had no other source of the packages. A fresh
clone of ``00040de``, after the records of this release, passed the same way
in 1,022 s (17 minutes), beside eight DRC runs.

5 Final Commit
==============

A fresh clone of commit ``2bbf392``, the first after the clean clone's
records, repeated what the later commits could move. ``make inject
inject-verilator test-inject reset-phase test-reset-phase`` passed for the
three levels with the folded simulator scripts, each bad input failing as it
must, and ``signoff run --only lock`` passed for the three configurations
with the pending row's new text. ``scripts/release_inputs.py`` against
``0ce4e4b``, with the clean clone's stamps and report, listed 16 changed
files: one input of the sign-off (``tb/pending``, the text of its one row),
four build scripts that neither run reads (``Makefile`` and the simulator
scripts in ``tools/``) and the documents. It reports FAIL for the pending
row, which the sign-off reads only to decide the verdict of a failing
check, and no check failed.
