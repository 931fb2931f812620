.. ============================================================================
.. reset_1_7.rst : minimum compute reset at 800 ps
.. ============================================================================

====================================
Minimum Compute Reset at 800 ps
====================================

1 Derivation
============

The rule of 16 ``clk`` cycles and 4 ``hclk`` cycles was derived as 4
``hclk`` periods plus 3 + 1 ``clk`` cycles, 15.25 cycles at 888.8 ps. At 800
ps the same sum is 16.5 cycles, while the SoC's sequence and the locked
testbench hold ``rst_n`` low for 16. The sum counted the two synchronizers
one after the other, but assertion and release pass the same compute
synchronizer, which delays the internal reset without shortening it, and
the fabric side's synchronizers run while the internal reset lasts. The
binding condition was missing from it: ``req_sync`` has no reset, so a take
in the cycle in which the internal reset rises leaves a withdrawn request
in its stages, and the internal reset must last until both stages have
sampled the low ``req``. The Sorrel-BPE Specification, section 9.2, gives
the derivation: floor(2 T\ :sub:`hclk` / T\ :sub:`clk`) + 5 cycles of
``rst_n``, 11 at 800 ps and 10 at 888.8 ps, so 16 cycles hold with 5 and 6
cycles to spare and the compute side's handshake stays as it is.

2 Phase Sweep
=============

``make reset-phase`` holds ``rst_n`` low for 16 ``clk`` cycles and moves
``hclk`` against ``clk`` in 250 steps of 10 ps over one ``hclk`` period, on
the level's RTL with its defines and ``clk`` period. At each phase four
cases run: a set taken long before the reset, and a set taken 0, 1 or 2
edges before the internal reset rises, with a valid sample in every cycle so
that the first cycle after the reset starts a slot. The sweep checks that
COMPUTE_RESET reads 1, that no take happens while the fabric side's
``req`` is 0, that the held set is taken exactly once after the reset, that
the handshake, STATUS and the counters are at rest afterwards, and that the
applied set equals the held one. ``make test-reset-phase`` runs the same
sweep one cycle below the simulated minimum and must see it fail with a take
of a withdrawn request.

=====================  ======  ========  =====================================
Setting                Cycles  Result    Where it failed
=====================  ======  ========  =====================================
800 ps (speed grade)   16      pass
800 ps                 9       pass      (simulated minimum)
800 ps                 8       fail      63 of 250 phases, ``hclk`` edge 600
                                         to 800 ps after the reset edge
888.8 ps               16      pass
888.8 ps               8       pass      (simulated minimum)
888.8 ps               7       fail      112 of 250 phases, ``hclk`` edge
                                         335 to 885 ps after the reset edge
=====================  ======  ========  =====================================

The locked testbench's run ``resets`` passed at 800 ps in the whole sign-off
run of g2. Simulation has no metastability, so the two cycles that the
derivation adds for it (one in ``req_sync``, one at the pin) are not shown
by the sweep. The sweep ran in the simulator only, not in Verilator, and
the locked testbench keeps ``hclk`` at one fixed phase.
