.. ============================================================================
.. drc_seeds_b4.rst : sign-off DRC on layout b4_5 with four further seeds
.. ============================================================================

=================================================
Run b4_5: Sign-off DRC With Four Further Seeds
=================================================

1 Runs
======

The sign-off command runs the kit's DRC deck on 57 of the derivative's 285
windows a run, and ``--seed`` draws other windows. On layout b4_5 the drc
check ran four more times, as on the layouts of ``sorrel_bpe``, each with a
seed and an output folder of its own::

  signoff run signoff/sorrel_bpe_b4.toml --only drc --seed 11 -j 3 --out build/sorrel_bpe_b4/signoff/drc_b4_seed11

and the same with seeds 12, 13 and 14, side by side. All four read the GDS and
DEF of b4_5, whose checksums in each report are those of the whole sign-off
run (GDS ``43d01b60...``, DEF ``41f7dfaf...``).

2 Results
=========

The table gives each run, the whole sign-off run's own draw included.

================  ===========  ======  ==========================  =====  ==========
Run               Seed         Result  Windows                     Stock  Time (s)
                                                                   rules
================  ===========  ======  ==========================  =====  ==========
Sign-off run      the default  PASS    57 of 285                   16     1,864
drc_b4_seed11     11           PASS    57 of 285                   14     765
drc_b4_seed12     12           PASS    57 of 285                   15     818
drc_b4_seed13     13           PASS    57 of 285                   14     788
drc_b4_seed14     14           PASS    57 of 285                   14     828
================  ===========  ======  ==========================  =====  ==========

Each run found no missing wire, via or pin and no differing cell between the
GDS and the database, and no marker outside the rules that stock blocks break
too. Which windows the five draws share is not in the command's output, so
the five runs cover at most 285 windows and possibly fewer.
