.. ============================================================================
.. drc_seeds_r22.rst : sign-off DRC on layout r22 with four further seeds
.. ============================================================================

=============================================
Run r22: Sign-off DRC With Four Further Seeds
=============================================

1 Runs
======

The sign-off command runs the kit's DRC deck on 92 of the die's 456 windows a
run, and ``--seed`` draws other windows. On the layout of release 1.1, r22,
the drc check ran four more times, as it did on r21, each with a seed and an
output folder of its own::

  signoff run signoff/sorrel_bpe.toml --only drc --seed 11 -j 3 --out build/signoff/drc_r22_seed11

and the same with seeds 12, 13 and 14, the four side by side. All four read
the GDS and DEF of r22, whose checksums in each report are those of the whole
sign-off run (GDS ``1c4cce53...``, DEF ``e570ba16...``).

2 Results
=========

The table gives each run, the whole sign-off run's own draw included.

================  ===========  ======  ==========================  =====  ==========
Run               Seed         Result  Windows                     Stock  Time (s)
                                                                   rules
================  ===========  ======  ==========================  =====  ==========
Sign-off run      the default  PASS    92 of 456                   15     3,308
drc_r22_seed11    11           PASS    92 of 456                   15     1,170
drc_r22_seed12    12           PASS    92 of 456                   16     1,200
drc_r22_seed13    13           PASS    92 of 456                   16     1,204
drc_r22_seed14    14           PASS    92 of 456                   15     1,207
================  ===========  ======  ==========================  =====  ==========

Each run found no missing wire, via or pin and no differing cell between the
GDS and the database, and the deck's 258 rules left no marker that counts.
Markers of the rules that stock blocks break too (70,155 to 72,937 a run)
were not judged.

3 Not covered
=============

The command does not print which windows a seed draws, so how many of the
456 windows the five draws cover together is not known.
