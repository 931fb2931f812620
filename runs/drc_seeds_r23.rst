.. ============================================================================
.. drc_seeds_r23.rst : sign-off DRC on layout r23 with four further seeds
.. ============================================================================

=============================================
Run r23: Sign-off DRC With Four Further Seeds
=============================================

1 Runs
======

The sign-off command runs the kit's DRC deck on 92 of the die's 456 windows a
run, and ``--seed`` draws other windows. On the layout of release 1.2, r23,
the drc check ran four more times, as it did on r21 and r22, each with a seed
and an output folder of its own::

  signoff run signoff/sorrel_bpe.toml --only drc --seed 11 -j 3 --out build/signoff/drc_r23_seed11

and the same with seeds 12, 13 and 14, two side by side at a time, beside the
clean clone of the release. All four read the GDS and DEF of r23, whose
checksums in each report are those of the whole sign-off run (GDS
``927a6903...``, DEF ``8f3e6cb1...``).

2 Results
=========

The table gives each run, the whole sign-off run's own draw included.

================  ===========  ======  ==========================  =====  ==========
Run               Seed         Result  Windows                     Stock  Time (s)
                                                                   rules
================  ===========  ======  ==========================  =====  ==========
Sign-off run      the default  PASS    92 of 456                   15     1,808
drc_r23_seed11    11           PASS    92 of 456                   16     1,773
drc_r23_seed12    12           PASS    92 of 456                   16     1,791
drc_r23_seed13    13           PASS    92 of 456                   16     1,137
drc_r23_seed14    14           PASS    92 of 456                   15     1,158
================  ===========  ======  ==========================  =====  ==========

Each run found no missing wire, via or pin and no differing cell between the
GDS and the database, and the deck's 258 rules left no marker that counts.
Markers of the rules that stock blocks break too (70,548 to 73,342 a run)
were not judged.

3 Not covered
=============

The command does not print which windows a seed draws, so how many of the
456 windows the five draws cover together is not known.
