.. ============================================================================
.. rtl_faults_1_8.rst : three RTL faults of release 1.7 and their fix
.. ============================================================================

==============================================
RTL Faults of Release 1.7 and Their Fix
==============================================

1 Faults
========

Three faults were found in the RTL that every level of release 1.7 shares,
each seen at the ports of all three levels in an RTL simulation of commit
``c15ab26``. The first two corrupt report data.

DMRS flag of later samples. The control classified a symbol by its first
sample (Sorrel-BPE Specification, section 2.1), but three load enables used
the flag of each sample: the beam select register and the c_init product
(stage 0, valid AND DMRS of the west register), and ``s1_sample = c1_valid &
c1_dmrs``, which loads the lane sample registers and steps the sequence
generator. A source that set the flag on a symbol's first sample alone got
stale samples despread with a stalled sequence, while the control still
processed every sample. The list left on time with no event counted, and 7
of its 8 words were wrong.

Short first DMRS symbol at the next slot's start. ``take_second`` did not
look at ``void_before``, so the partner of a short first symbol was taken as
the slot's first pair although the slot was already void. Its PRBs ran
through the store, the power unit and the accumulators and loaded the sums
from about 25 cycles after the previous slot's last DMRS sample, while that
slot's end still read them until about 94 cycles after it. Only a complete
first symbol keeps the next slot's first load 3,276 cycles away. The
previous slot's list was wrong whenever the partner started within about 60
cycles of its last sample (8 beams; about 22 cycles at 4 beams).

Status copy after a fabric reset. ``toggle_seen`` was cleared by
``hresetn`` while ``toggle_sync`` has no reset. With ``toggle_sync`` at 1 at
the end of a fabric reset, the first ``hclk`` edge copied the snapshot at
once, so the status read the compute side's values instead of zero, and the
copy was not tied to a toggle, so it could meet a reload in flight.

2 Fix
=====

The table gives each change (commit ``fcd7c94``).

=================================  ==================================================
Change                             Effect
=================================  ==================================================
``sym0_dmrs`` and ``flag0`` in     The symbol's flag is that of its first sample.
``bpe_ctrl``                       ``c1_dmrs`` registers it, so ``s1_sample`` follows
                                   it on every sample
``s0_load`` from ``bpe_ctrl``      Stage 0 load of the beam select and the c_init
                                   product: a valid sample with its own flag or after
                                   a sample of a DMRS symbol. The symbol compare stays
                                   off the clock gates' enables, and the extra loads
                                   are overwritten before stage 1 takes them
``sym_live`` in ``bpe_ctrl``       ``processed`` uses it in place of ``sym_taken``: a
                                   second symbol taken into a void slot is counted
                                   but its data stays out of the lanes, the store's
                                   reads, the power unit and the sums
``toggle_seen`` in                 Follows ``toggle_sync`` through a fabric reset, so
``bpe_cfg_cdc``                    the first copy after it waits for a toggle
=================================  ==================================================

The other paths by which a symbol of a void slot could reach the sums or the
slot end were read in ``bpe_ctrl``. A first symbol writes the store alone,
and the only reader of its words is its own partner in the same slot. A
second symbol of a slot that is not void has a partner with all 3,276
samples, so its first load of the sums comes at least 3,276 cycles after the
previous slot's last sample. The slot end starts only on ``trigger``, whose
``last_pair`` already excludes a void slot. The counting of section 8 is
unchanged: ``short_symbol`` still reads ``sym_taken``, so a short partner of
a void slot is still counted SHORT. The speed grade's pipeline adds its
stage behind ``processed`` and is covered by the same change.

The specification (sections 8, 9.3 and 10.3) and the interface specification
(section 2.2) state the new behaviour.

3 Tests
=======

The own testbench ``tests/faults/faults_tb.sv`` drives one instance at its
ports as a head instance (CTRL = 0x3, beam group 0). ``make faults`` runs its
three tests, and ``make test-faults`` runs them on a copy of the RTL with the
three faults put back (``tests/cases/faults_reverted.patch``, the reverse of
the fix) and requires each test's own failure line.

- ``first_flag`` (PORT_MASK 0x7F): slot 5 with a DMRS pair on symbols 0 and 3
  and a signal on ports 0 to 3, first with the flag on every sample (the
  reference), then with it on first samples only, then with random later
  flags and valid gaps. Every list word and counter must equal the
  reference's, bit for bit and at the same cycle.
- ``short_after_slot``: slot 5 as the reference, then eight placements of a
  short first symbol of slot 6 behind slot 5's last DMRS sample (1 sample at
  1, 5, 11, 21, 36 and 56 cycles, 30 samples at 1 cycle, and 1 sample at 401
  cycles as a control), each followed by its complete partner. Slot 5's list
  must equal the reference, SHORT must rise by exactly 1, and slot 6 must
  give no word.
- ``fabric_reset_status``: SHORT and UNPAIRED counted first, then 30 fabric
  resets placed around the status toggle (1 to 8 edges after it changes to 1
  and to 0, long or of the minimum 2 cycles). STATUS and ERRORS0 must read
  zero until the toggle changes after the reset, then the uncleared values.

The table gives the results at the three levels.

=========================  ====================  ====================  ====================
Test                       RTL of ``c15ab26``    Faults put back       RTL of ``fcd7c94``
                           (8 beams)             (``test-faults``)     (each level)
=========================  ====================  ====================  ====================
``first_flag``             FAIL, 14 failures     FAIL, same lines      PASS
``short_after_slot``       FAIL, 25 failures     FAIL, same lines      PASS
                           (16 at 4 beams)
``fabric_reset_status``    FAIL, 15 of 30        FAIL, same lines      PASS
                           placements
=========================  ====================  ====================  ====================

The first failing lines on the RTL of ``c15ab26`` at 8 beams:

.. code-block:: text

   FAIL first_flag: later flags 0: slot 5 port 0 list expected [3:14590 6:11680 1:8706 4:5714], read [2:46048 5:39707 6:33044 4:24197]
   FAIL short_after_slot: short symbol at L+1, 1 sample: slot 5 port 0 list expected [3:14547 6:11674 1:8830 4:5786], read [6:189 3:67 4:41 7:35]
   FAIL fabric_reset_status: toggle 1, long reset, first edge 1 after the toggle: ERRORS0 read 0x00010001 at edge 1 out of reset, before the next snapshot, expected 0x00000000

Each fault put back alone failed its own test and passed the other two. A
run takes about 3 s per level, all three tests with their bad input.

The tests have these limits:

- ``first_flag`` and ``short_after_slot`` compare against the design's own
  reference run, not the model, so a fault that spoils the reference in the
  same way passes. The reference's beams must rank in the order of their
  signal amplitudes on ports 0 to 3, which guards only part of that.
- They use DMRS_LAST 3, CRB_OFFSET 0, N_ID 0, beam group 0 and head mode
  alone, and the random-flag data symbol follows the pair only.
- ``fabric_reset_status`` places the resets by ``toggle_sync`` inside the
  design. A renamed signal fails the build, which fails the test.
- The patch of the bad input must be made again if the fixed lines change.
  Until then ``test-faults`` fails on a patch that does not apply.
