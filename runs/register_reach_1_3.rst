.. ============================================================================
.. register_reach_1_3.rst : testbench reach of every register field
.. ============================================================================

=======================================
Register and Counter Reach of the Bench
=======================================

1 Result
========

Every event counter of the Sorrel-BPE Specification, section 8, and every
readable field of the Sorrel-BPE Interface Specification, sections 4 and 6,
is now taken away from its reset value by a run of the sign-off bench and
read through the AHB-Lite port against an expected value, except MASK_REJECT,
which no port can raise. MASK_REJECT is reached by the fault injection run
and by a proof (record "Fault Injection: the Port Mask Check at the Take").
Five counters are read at 255 after exactly 255 events and again after more,
and UNMERGED is read once at 255.

The reach was found by reading the runs and the case files, and by a copy of
the bench outside the repository that printed every AHB-Lite read. Before
this change the bench never read STATUS.PENDING as 1, read STATUS.HELD as 1
without checking it, never read bit 7 of LIST_SLOT as 1, and took only
UNMERGED to 255, with one read after 261 events. A ninth run, ``counters``,
closes these gaps. It also adds a compute reset in the first DMRS symbol of a
slot, beside the existing one in the second, for survivor 98 of the record
"Mutant Check on the Release 1.1 RTL". No existing run, check or case file
was changed, and ``make cases`` left every existing ``.hex`` file byte for
byte the same.

2 Counters
==========

The table gives, for each counter, the steps that raise it and read it, where
the expectation comes from, the largest value read and the run that holds it
at 255. A step is named by run and plan (the plan index in that run's case
file). "Model" means the ERRORS0 and ERRORS1 words of the plan record, which
``tests/gen_cases.py`` takes from the reference model. "Bench" means the
counts that the bench keeps of the west words it sends, because the model's
merge does not count events. Every read compares the whole register, so the
neighbouring counters are checked at each read.

===========  ========================================  ======  =======  =========
Counter      Raised and read by                        From    Largest  255
===========  ========================================  ======  =======  =========
SHORT        errors plan 2 (second symbol of 3,000     model   255      counters
             samples), west plan 6, counters plans
             1 to 5
EXTRA        errors plan 3 (3,300 samples)             model   1        no
UNPAIRED     errors plans 1 and 4, head plan 3,        model   255      counters
             config, resets, counters plans 6 to 11
SKIPPED      errors plan 4, config plans 1 and 3,      model   255      counters
             resets plan 6, counters plans 6 to 11
CUT          errors plan 7 (slot 26 ended with one     model   1        no
             pair under DMRS_LAST 5)
MASK_REJECT  inject run (``make inject``), proof        model   255      inject
             (``make proofs``), no port of the
             sign-off bench
UNMERGED     errors plan 8, resets, west (void and     bench   255      west
             unknown slots, saturation step)
TIMEOUT      west plans 3, 5, 7 and 8, counters plan   bench   5        no
             12
DUPLICATE    west plan 4, counters plan 12 and         bench   255      counters
             265 further words
LATE         west plan 5, counters plan 12 and 265     bench   255      counters
             further words
===========  ========================================  ======  =======  =========

The counters run reads the saturating counters at the values in the next
table. SHORT is counted when the next symbol starts, so the last short symbol
of a plan is counted at the next plan.

=====================  ===============================  ==========================
Counters               Events at each read              Values read
=====================  ===============================  ==========================
SHORT                  125, 251, 253, 255, 354          125, 251, 253, 255, 255
SKIPPED and UNPAIRED   63, 126, 189, 252, 255, 265      same, then 255
DUPLICATE and LATE     200, 255, 265                    200, 255, 255
=====================  ===============================  ==========================

Meanwhile EXTRA reads 0, SHORT stays at 255 once it is held, and UNMERGED
and TIMEOUT read 0 and 4. The west run reads UNMERGED once, at 255 after 261
events, with TIMEOUT 5, DUPLICATE 2 and LATE 1.

3 Status and Settings
=====================

The table gives the same for the status fields and the other registers.
Expectations of the settings are the values written by the bench, or the set
records of the case file where a run reads a whole set back.

=================  ===============================================  =========
Field              Raised and read by                               Largest
=================  ===============================================  =========
READY              every checked plan with a list (1), config and   1
                   counters after a take at CRB_OFFSET 2199 (0)
STATUS.PENDING     counters, after APPLY before a slot start and    1
                   after each compute reset with HELD set
STATUS.HELD        counters, the same reads and after the list of   1
                   slot 255
COMPUTE_RESET      resets, during a compute reset                   1
LIST_SLOT          every checked plan with a list, counters plan 0  255
                   (slot 255)
LIST_SEEN          every checked plan with a list (1), resets and   1
                   counters after a compute reset (0)
APPLY.PENDING      ahb (after an accepted APPLY), config, resets,   1
                   inject
APPLY.HELD         ahb, errors (after a refused APPLY), inject      1
CTRL               ahb register map (all ones, pattern,             3
                   complement), config sets 5 to 7
BEAM_GROUP         ahb register map, config sets                    7
SCRAMBLE           ahb register map and back-to-back step, config   0x1FFFF
CRB_OFFSET         ahb register map, config sets                    4,095
PRB_RANGE          ahb register map, config sets                    0x01FF01FF
PORT_MASK          ahb register map, config sets, resets            0xFF
DMRS_LAST          ahb register map, config sets 5 to 7 (13, 6, 9)  15
SHIFTS             ahb register map, config sets                    0xF77
WEST_TIMEOUT       ahb register map, config sets, fabric reset      1,023
                   steps
ERRORS0 to         section 2                                        section 2
REPORT_ERRORS
ID                 ahb, at reset and after a write                  0x5B9E0908
=================  ===============================================  =========

Every field is read at its reset value by the ahb run's first step, and a
write to each read-only register is shown to change nothing.

4 Counters Run
==============

The run ``counters`` (``tests/cases/counters.hex``, 3 sets and 17 plans from
the model) takes these steps.

1. APPLY of a head set, then STATUS before any slot start (PENDING and HELD
   set, 0x00000006). Slot 255 with one pair is checked against the model, and
   STATUS then reads 0x0001FF05.
2. Slots 128 to 132 of one-sample DMRS symbols in pairs, each counted SHORT,
   which at one cycle per event is the cheapest event. ERRORS0 is read after
   each slot. An odd symbol at the end of a slot would also count UNPAIRED,
   so slot 131 pairs one short symbol with a full second symbol to bring the
   count to exactly 255.
3. A set at CRB_OFFSET 2199, whose jump-ahead keeps READY low for 3,110
   cycles. Slots 140 to 145 of one-sample symbols follow the take, each pair
   a skipped first symbol and a dropped partner, so SKIPPED and UNPAIRED rise
   together. The bench checks that READY is still 0 after the last of them,
   that they ended within 2,800 cycles of the take, and that READY is 1 one
   symbol after the take.
4. A row set. Slot 150 gets west words for ports 0 to 3, and ports 4 to 7
   time out. Then 200, 55 and 10 west words each of port 0 (DUPLICATE) and
   port 7 (LATE) follow, one per cycle, with REPORT_ERRORS read after each
   batch.
5. The head set again, and a compute reset 1,501 cycles into the first DMRS
   symbol of slot 160. STATUS reads PENDING and HELD set, READY and LIST_SEEN
   clear, and all three error registers read 0, which shows the reset
   clearing counters held at 255. Slot 161 follows and is checked against
   the model, which shows that the held set was taken again.
6. The same with the reset 1,507 cycles into the second DMRS symbol of slot
   162, followed by slot 163.

Three copies of the RTL outside the repository showed that the new checks
fail on a bad design. With the saturation removed from the counters, the run
failed at plan 5 and on the DUPLICATE and LATE reads::

  FAIL counters cycle 11279: counters after plan 5: expected SHORT 255 EXTRA 0 UNPAIRED 0 SKIPPED 0 CUT 0 MASK_REJECT 0, read SHORT 98 ...
  FAIL counters cycle 22803: 265 duplicate and late words: REPORT_ERRORS expected UNMERGED 0 TIMEOUT 4 DUPLICATE 255 LATE 255, read 0 4 9 9

With STATUS bit 1 read as 0, the first read and both reads after the resets
failed::

  FAIL counters cycle 122: STATUS after APPLY before a slot start: 0x008 reads 0x00000004, expected 0x00000006 under mask 0xffffffff

5 Survivor 98
=============

The third copy removed ``| rst`` from the clock enable of both comb sums of
every lane, which contains survivor 98. The counters, resets and config runs
all passed on it, so the new reset steps do not catch the mutant. The record
"Mutant Check: a DMRS_LAST Bit That Survived", section 5, explains why no
run can. The sums are read only through ``first ? '0 : acc``, ``first`` is
high at positions 0 and 1 of every PRB, and after a compute reset no sample
is processed before a symbol starts at position 0. The sign-off command's
proof found the same mutant equivalent on layout r8, and it is left as a
survivor only when that proof runs out of time, as it did again here
(section 6).

6 Mutants
=========

The mutant check ran once on the final bench, in
``build/signoff/bench_1_3m`` (``signoff run --only
design,bench,mutants,coverage``). It left the same two survivors as the
release 1.1 check::

  PASS  mutants      2 of 2 items passed, 428 s
          note: survivor 31 (all): rtl/bpe_ahb.sv:270: the case match for
          'read_value[15:0] = status_counters[47:32];' stuck at 0, in the logic
          of u_ahb.read_value
          note: survivor 98 (control): rtl/bpe_lane.sv:112:
          u_core.lane[0].u_lane.rst stuck at 0 in '(valid & (comb == 1'(d))) |
          rst', in the logic of u_core.lane[1].u_lane.comb_sums[1].load

The table gives the figures.

================  ================  ================  =========
Draw              Release 1.1       This bench        Bar
================  ================  ================  =========
All modules       96.7% (29/30)     96.7% (29/30)     85%
Control logic     95% (19/20)       95% (19/20)       70%
================  ================  ================  =========

The file ``mutants/mutants.csv`` lists 53 mutants, of which 48 were caught,
2 proved equivalent, 1 set aside and 2 survived, and 14 more were set aside by
rule and redrawn. The proof of survivor 98 stopped at its 20 s CPU limit
without a result. Neither survivor failed the errors or counters run when
these were repeated on the mutated bench of that folder. Survivor 31 acts on
ERRORS1[15:8] alone, because errors plans 7 and 8 read CUT as 1 through the
same register and pass. A copy of the RTL that reads ERRORS1[15:8] as zero made the fault
injection run fail from its first take on (``make inject-verilator`` with
``INJECT_RTL`` pointing at the copy)::

  FAIL inject cycle 14438: counters after plan 1: expected ... MASK_REJECT 1, read ... MASK_REJECT 0

So survivor 31 is caught outside the sign-off bench only.

7 Run Times and Sign-off
========================

Each run of the bench binary was timed alone, from the project's root, with
the command of its ``.cmd`` file. The table compares the bench of the last
release (``build/signoff/bench_1_3_base``) with the new one
(``build/signoff/bench_1_3``).

==========  ========  ========  ==========  ==========
Run         Cycles    Cycles    Seconds     Seconds
            before    after     before      after
==========  ========  ========  ==========  ==========
workload    79,283    79,283    1.18        1.22
head        25,888    25,888    0.45        0.44
west        65,519    65,519    1.15        1.10
errors      67,988    67,988    1.03        1.02
ahb         118,140   118,140   1.87        1.84
resets      292,249   292,249   2.84        2.93
band        114,964   114,964   1.46        0.98
config      93,571    93,571    0.76        0.75
counters              45,007                0.45
Total                           10.7        10.7
==========  ========  ========  ==========  ==========

The unchanged runs vary by up to half a second from the machine's load, and
the counters run adds about 0.5 s. The sign-off command's own figure of
simulation time went from 9.2 s to 10.9 s, well inside the 40 s of the bench.

Both benches passed ``signoff run --only design,bench,coverage``, the old
one in ``build/signoff/bench_1_3_base`` and the new one in
``build/signoff/bench_1_3``, whose lines follow::

  PASS  design       14 of 14 items passed, 24 s
  PASS  bench        13 of 13 items passed, 146 s
  PASS  coverage     3 of 3 items passed, 150 s

Coverage stayed at 100% of 902 lines and 307 branches.

8 Not Checked
=============

EXTRA, CUT and TIMEOUT are not taken to 255 by any run. Each EXTRA event
needs a symbol of more than 3,276 samples, each CUT event a slot with a
complete pair, and each own list gives at most eight TIMEOUT events, so 255
events would cost about 836,000, 1,670,000 and 210,000 cycles. EXTRA and CUT never read above 1, and
TIMEOUT never above 5, so the upper bits of their read paths are not checked
by the sign-off bench. MASK_REJECT is reached only by the fault injection run
and the proof, which the sign-off command does not run, so survivor 31 stays
(section 6). The new steps have not run on the gate-level netlists.
