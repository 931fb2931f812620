.. ============================================================================
.. layout_r5_r6_clock.rst : clock insertion delay and one late branch
.. ============================================================================

================================================
Runs r5 and r6: Clock Insertion Over 350 ps
================================================

1 Failure
=========

In run r5 the project's clock tree check failed at SS: the insertion delay of
``clk`` reached 357.6 ps against the 350 ps limit.

2 Cause
=======

The beam select's clock gate drives 256 lane input registers spread over all
eight lanes. Its branch arrived at a mean of 363 ps, 30 ps after every other
branch, and the balancing padded every other branch up to it.

3 Fix
=====

Before the padding rounds, the clock script now moves any branch that arrives
more than one delay step (25 ps) after the median branch one level up the trunk.
Twelve branches moved, the beam select among them, and the latest branch came
down from 363 ps to 329 ps at CTS.

============================ ============== ==============
Figure (extracted, clk)      r5             r6
============================ ============== ==============
Insertion at SS (ps)         357.6          327.8
Skew at SS (ps)              n/a            36.7
Insertion at FF (ps)         n/a            197.1
Setup WNS (ps)               +17.1          +25.9
============================ ============== ==============

A clock gate per lane in the beam select would remove the cause, but the RTL
was not changed for it.
