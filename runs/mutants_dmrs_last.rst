.. ============================================================================
.. mutants_dmrs_last.rst : DMRS_LAST mutant and the bench runs that catch it
.. ============================================================================

==============================================
Mutant Check: a DMRS_LAST Bit That Survived
==============================================

1 Failure
=========

The mutant check of the whole sign-off run on r8 passed at 96.7% over all
modules (29 of 30 caught) and at 100% in control logic (20 of 20), with one
survivor::

  PASS  mutants      2 of 2 items passed, 2835 s
          note: survivor 5 (all): rtl/bpe_ahb.sv:128: u_ahb.cfg[22] inverted in
          'cfg_next.dmrs_last = ahb_wdata[3:0];', in the logic of u_ahb.cfg_next
          (Yosys's $mux, pin A, bit 2 of 4)

2 Cause
=======

Pin A of that multiplexer is the old register value, which is selected in the
data phase of every write that does not address DMRS_LAST. The mutant
therefore flips bit 2 of DMRS_LAST on each write to any other register, the
read-only ones included, and leaves a write to DMRS_LAST itself intact.

The bench wrote every set as nine registers in address order, so SHIFTS and
WEST_TIMEOUT always followed DMRS_LAST. The bit flipped twice before each
APPLY and each read, and the compute side saw the right value. The register
map step read DMRS_LAST back before the later registers were written, and the
slot ends only ever used DMRS_LAST 1, 2, 3 and 5, so bit 3 was never set.

3 Fix
=====

Two steps were added to the bench, and the RTL is unchanged.

* The ahb run writes a pattern into the nine settings, then writes each of
  them with its complement and each of the five read-only registers with all
  ones, one at a time. All nine settings are read back after each write.
* The config run ends with three slots at DMRS_LAST 13, 6 and 9, which set
  and clear each of the four bits. Only the changed registers are written
  between the slots (DMRS_LAST, then SHIFTS with a new REPORT_SHIFT), all nine
  are read back against the set, and the own lists and counters are held to
  the reference model through new records of ``tests/cases/config.hex``. Each
  slot carries a second pair at the value with bit 2 flipped (8 and 9 before
  12 and 13, 1 and 2 before 5 and 6, and 4 and 5 before 8 and 9), so a wrong
  bit ends the slot one pair early or never.

The model needed no change. The mutant was first applied by hand to a copy of
the RTL outside the repository, as an inversion of bit 2 of DMRS_LAST ahead of
the register write case. All eight runs passed on that copy with the old
bench. With the new bench both new steps failed on it, and every run passed
on the real RTL, in Verilator and in the simulator::

  FAIL ahb cycle 705: register 0x020 reads 0x0000000e after a write to 0x000, expected 0x0000000a
  FAIL config cycle 52113: before plan 7: 0x020 reads 0x00000009, set 5 holds 0x0000000d
  FAIL config cycle 65626: head plan 7: slot 37 port 0 at cycle 59124, expected 7:17462 0:16871 1:12798 3:6201, seen 7:22503 1:14910 6:412 0:0
  FAIL config cycle 65626: head plan 7: R is -6502 cycles after the last DMRS sample, earlier 50

The config run grew from 52,335 to 93,509 cycles and the ahb run from 117,473
to 118,005, and the other runs are unchanged. The eight runs took 10.5 to
13.3 s of wall time together in the bench checks below, against 8.0 s on r8.
The unchanged resets run alone varied from 2.4 to 4.7 s, so part of the rise
is the machine's load.

4 Result
========

The check ran twice on the new bench, with bench, mutants and coverage only,
in ``build/h_bench/m1`` and ``build/h_bench/m2``. The draw was the same as on r8, and mutant 5 was caught by the config run in both::

  5,all,caught,test=config,"rtl/bpe_ahb.sv:128: u_ahb.cfg[22] inverted in ..."

The table compares the figures.

==============================  =============  =============  ===============
Figure                          r8 (full run)  m1             m2
==============================  =============  =============  ===============
Mutants, all                    96.7% (29/30)  100% (30/30)   100% (30/30)
Mutants, control                100% (20/20)   95% (19/20)    100% (20/20)
Survivors                       5              97             none
Proved equivalent               3, 95, 97      3, 95          3, 95, 97
Coverage, lines                 100% (886)     100% (886)     100% (886)
Coverage, branches              100% (300)     100% (300)     100% (300)
Bench                           PASS           PASS           PASS
==============================  =============  =============  ===============

A run with bench and coverage only (``build/h_bench/b1``) also passed,
with the same coverage.

5 Mutant 97
===========

In the first run mutant 97 was left as a survivor::

  note: survivor 97 (control): rtl/bpe_lane.sv:113: u_core.lane[0].u_lane.rst stuck at 0 in
  '(valid & (comb == 1'(d))) | rst', in the logic of u_core.lane[1].u_lane.comb_sums[1].load

It cannot be told from the design at any port. It removes the reset term from
the clock enable of one comb accumulator, so that accumulator is not loaded
during a compute reset. The accumulator is read only through
``first ? '0 : acc``, and ``first`` is high at positions 0 and 1 of every PRB,
where each comb restarts its sum. After a reset no sample is processed until
a new symbol starts at position 0, so a value held over the reset is
overwritten before it is read.

The check's own proof agrees. It proved the mutant equivalent on r8 in 13.2 s
and in run m2 in 19.1 s. In run m1, on a
loaded machine, it reached its 24 s CPU limit without a result, and an undecided proof counts
as a survivor. The final figures are those of ``build/h_bench/m2``.

6 Not checked
=============

The gate-level runs of the sign-off command were not repeated, so the new
steps have not yet run on the synthesized and routed netlists. Mutant 97 may
be left as a survivor again when its proof runs on a loaded machine. The bar
allows for it (95% against 70%).
