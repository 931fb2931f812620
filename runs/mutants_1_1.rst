.. ============================================================================
.. mutants_1_1.rst : mutant draws of the release 1.1 RTL
.. ============================================================================

=======================================
Mutant Check on the Release 1.1 RTL
=======================================

1 Result
========

The RTL of release 1.1 changes three modules (the polarity of the east
stream, lane and merge arrival registers, and the shared divider and debias
path of the slot end), so the sign-off command draws a new set of mutants.
The check passed on it, with two survivors, in run m11 (``signoff run
--only design,bench,coverage,mutants``)::

  PASS  mutants      2 of 2 items passed, 527 s
          note: survivor 31 (all): rtl/bpe_ahb.sv:270: the case match for
          'read_value[15:0] = status_counters[47:32];' stuck at 0, in the logic
          of u_ahb.read_value
          note: survivor 98 (control): rtl/bpe_lane.sv:113:
          u_core.lane[0].u_lane.rst stuck at 0 in '(valid & (comb == 1'(d))) |
          rst', in the logic of u_core.lane[1].u_lane.comb_sums[1].load

The table gives the figures against release 1.0.

================  ==============  ==============  =========
Draw              Release 1.0     Release 1.1     Bar
================  ==============  ==============  =========
All modules       100% (30/30)    96.7% (29/30)   85%
Control logic     100% (20/20)    95% (19/20)     70%
================  ==============  ==============  =========

Coverage stayed at 100% of 898 lines and 307 branches. Neither survivor lies
in a module that release 1.1 changed. The draw of release 1.0 did not hold
them, so both are weaknesses of the locked bench that the new draw shows.

2 Survivor 31
=============

The mutant cuts one match of the read multiplexer for ERRORS1 (CUT in bits
7:0, MASK_REJECT in bits 15:8). The bench reads ERRORS1 after each checked
plan, and the case files expect a non-zero value only twice, in plans 7 and
8 of the errors run, where CUT is 1 and MASK_REJECT is 0. No plan of any run
produces a MASK_REJECT event, so a fault that clears the read of bits 15:8
alone is never seen. That the mutant acts on those bits alone was inferred
from this and was not confirmed by a run on the mutated RTL.

Release 1.3 found the exact effect with Yosys on the mutated netlist: the
mutant forces bits 11:10 of the ERRORS1 read to 0 and nothing else (record
"Mutant Check and Sign-off of Release 1.3", section 3). Bits 15:8 above were
too wide.

3 Survivor 98
=============

The comb sums of a lane have no reset. The compute reset only keeps their
clock gate open, as every functional gate does, and the sums load the next
value in reset. The first sample of each symbol starts the sums from zero, so
what the sums hold in and after reset never reaches a port. No run of the
bench can tell the mutant from the design, and it may be equivalent to it.

4 Status
========

The bench is locked, so both survivors stay open until it may change. A run
that writes a MASK_REJECT event and reads ERRORS1 would catch survivor 31.
Neither the design nor the draw was changed.
