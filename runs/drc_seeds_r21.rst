.. ============================================================================
.. drc_seeds_r21.rst : sign-off DRC on layout r21 with four further seeds
.. ============================================================================

=============================================
Run r21: Sign-off DRC With Four Further Seeds
=============================================

1 Runs
======

The sign-off command runs the kit's DRC deck on a sample of the die: 92 of
its 456 windows a run, where ``--seed`` draws other windows. On the release
layout, r21, the drc check ran four more times, each with a seed and an output
folder of its own::

  signoff run signoff/sorrel_bpe.toml --only drc --seed 11 -j 2 --out build/signoff/drc_seed11

and the same with seeds 12, 13 and 14 (13 and 14 at three cores). All four
read the GDS and DEF of r21, whose checksums in each report are those of the
whole sign-off run (GDS ``c5295217...``, DEF ``f18e06a5...``).

2 Results
=========

The table gives each run, the whole sign-off run's own draw included.

=============  ===========  ======  ==========================  =====  ==========
Run            Seed         Result  Windows                     Stock  Time (s)
                                                                rules
=============  ===========  ======  ==========================  =====  ==========
Sign-off run   the default  PASS    92 of 456                   16     2,536
drc_seed11     11           PASS    92 of 456                   16     1,748
drc_seed12     12           PASS    92 of 456                   15     1,813
drc_seed13     13           PASS    92 of 456                   16     1,182
drc_seed14     14           PASS    92 of 456                   15     1,195
=============  ===========  ======  ==========================  =====  ==========

Each run found no missing wire, via or pin and no differing cell between the
GDS and the database, and the deck's 258 rules left no marker that counts.
The markers that the command does not judge, in the rules that stock blocks
break too, numbered 67,256 to 70,671 per run ("stock rules" in the table
counts those rules).

3 Not Covered
=============

The five draws ran the deck on 460 windows in all, counted with repeats. The
command's output does not say which windows each draw took, so the windows that two draws share are not
known and the share of the die that was checked at least once is not given.
A count from the window files was tried: their shapes reach past the window,
so two windows over the SRAM row could not be told apart, and the count was
dropped. The SRAMs are black boxes, checked only at their LEF pins.
