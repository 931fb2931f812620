.. ============================================================================
.. layout_r1_reset_bypass.rst : compute reset past its synchronizer
.. ============================================================================

============================================
Run r1: rst_n Past the Reset Synchronizer
============================================

1 Failure
=========

The first layout of the scan netlist routed cleanly but missed setup by
216.8 ps, with a total of -694,815 ps, all in the path-delay group. The worst
path ran from ``rst_n`` through the reset bypass gate into the data input of a
store counter::

  rst_n (input delay 444.4 from the mean clock arrival) -> input buffer
    -> OA222 (reset bypass) -> ... -> u_core.u_store.bank_count[3]/D
  max_delay 888.8: required 865.5, arrival 1082.3

The repair after the clock tree spent about 20,000 resizes and buffers on it,
and the placed count rose to 91,853 cells. The crossings check also found 9,293
crossings from the asynchronous ``rst_n`` into clk registers.

2 Cause
=======

The bypass was written as ``scan_mode ? ~rst_n : ~rst_n_sync``. Synthesis
mapped it to an OA222 with a consensus term, so ``rst_n`` reached the reset of
about 3,900 registers even with ``scan_mode`` held at 0. Writing it as AND-OR
gave the same gate.

3 Fix
=====

The bypass is one instantiated AOI22 cell, in the same way as the clock gate.
``rst_n`` then reaches only the synchronizer in functional mode, the crossings
check finds 7 of 7 crossings listed, and the equivalence check passes.

====================== ============= =============
Figure                 r1            r2
====================== ============= =============
Setup WNS (ps)         -216.8        +21.0
Setup TNS (ps)         -694,815      0
Hold WNS (ps)          +11.6         +9.1
Placed cells           91,853        89,547
====================== ============= =============
