.. ============================================================================
.. signoff_r3_shift_reset.rst : shift-mode reset paths at sign-off
.. ============================================================================

==================================================
Sign-off Timing on r3 and r7: Reset Paths in Shift
==================================================

1 Failure
=========

The timing groups of the sign-off command passed every functional corner on
r3 and r7, and failed in shift mode on one endpoint each, at SS, TT and FF::

  setup/shift/SS  -4.6313 ns  rst_n to u_cfg_cdc.u_sync_compute_reset.chain[0]/D
  hold/shift/SS   -0.0587 ns  rst_n to u_reset_sync.u_sync_reset.chain[0]/D

2 Cause
=======

In shift the scan bypass turns ``rst_n`` into an ordinary clk input with a 5 ns
input delay. Its path into the hclk synchronizer that reports the compute reset
then fell under the 888.8 ps crossing bound from clk to hclk, which the input
delay alone exceeds. The hold check went into the first stage of the reset
synchronizer, which the bypass leaves without a load in shift.

3 Fix
=====

``constraints/shift.sdc`` gives the path from ``rst_n`` into hclk a crossing
bound of its own (10 ns, from the pin) with no hold check, and leaves out the
hold check from ``rst_n`` into the bypassed synchronizer's first stage. The
reason for the second exception: with ``scan_mode`` at 1 the bypass cell's
synchronizer input has no effect on its output, so the first stage reaches only
the second stage, which reaches nothing else. The constraint was checked to
match its pin and to leave the crossing met by 4,852 ps on the r7 netlist. The
whole sign-off run on r7 judges it again.
