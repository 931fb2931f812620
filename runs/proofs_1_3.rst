.. ============================================================================
.. proofs_1_3.rst : port mask proof and the two mutant survivors
.. ============================================================================

===================================================
Proofs of the Mask Check and of Survivors 31 and 98
===================================================

1 Result
========

Three questions were settled with Yosys and sby on the RTL of release 1.2.
No set with all eight ports can be taken by the compute side, whatever the
AHB-Lite and compute inputs do, and the proof is unbounded. Survivor 31 of
the mutant draw (record "Mutant Check on the Release 1.1 RTL") changes bits
11:10 of the ERRORS1 read and nothing else. Survivor 98 reaches no port of the
block: a chain of four unbounded proofs carries the equality of the design
and the mutant from the lane through the store, the power unit and the
accumulators, and everything after the accumulators reads only their sums.

The proofs live in ``formal/`` and run with ``make proofs``. ``make
test-proofs`` runs each of them on a copy of one RTL file with one change,
made under ``build/formal/mutants/`` at run time, and passes only when every
one of those runs fails with a counterexample. The table gives the run of
``make -j2 proofs test-proofs`` (build folder ``build/formal``), which took
2 minutes 33 seconds of wall time with at most four solver processes. Run one
after another, ``make proofs test-proofs`` took 4 minutes 6 seconds.

========================  ==============  ========  =======  ===========================
Proof                     Engine          Depth     Time     Result
========================  ==============  ========  =======  ===========================
mask_legality             abc pdr         frame 2   0.9 s    PASS
mask_reach (cover)        smtbmc z3       12 steps  2.5 s    PASS, reached
lane_ctrl                 smtbmc z3       k = 3     15.2 s   PASS
store                     smtbmc z3       k = 3     151.6 s  PASS
power                     smtbmc yices    k = 1     29.9 s   PASS
accum                     smtbmc z3       k = 1     31.2 s   PASS
========================  ==============  ========  =======  ===========================

Each bad input is a copy of one RTL file, and the table gives the change and
the assertion that failed.

========================  ===========================================  ======  ==========================
Run                       Change                                       Time    Failed assertion
========================  ===========================================  ======  ==========================
mask_legality_unchecked   APPLY without the port mask check            1.3 s   take_mask_legal, step 12
lane_outputs              comb 1 load without ``rst`` (survivor 98)    0.9 s   lane_sums_equal, step 3
lane_ctrl_first_clear     first sample no longer clears the sums       13.5 s  sums_at_prb_end, step 19
store_holding_open        holding registers load in every cycle        6.2 s   code_second_word, step 7
power_stage_early         squarer inputs load on code_valid            14.7 s  energy_values, step 7
accum_update_open         port sums update in every cycle              3.8 s   accumulators, step 4
========================  ===========================================  ======  ==========================

2 Port Mask of a Taken Set
==========================

2.1 Statement and scope
-----------------------

Whenever ``cfg_take`` is high, ``cfg_hold.port_mask`` is not 8'hFF. The
wrapper ``formal/mask_legality.sv`` holds ``bpe_ahb`` and ``bpe_cfg_cdc``
wired as in ``rtl/sorrel_bpe.sv``. Every AHB-Lite input, ``hresetn``, the
compute reset ``rst``, ``slot_start`` and the other compute inputs are free
in every step, and both clocks are free inputs under ``multiclock on``, so
their edges may fall in any order and either clock may stop. The holding set
and every register without a reset start from any value. There is no
protocol assumption on the AHB-Lite inputs.

2.2 Assumptions
---------------

Only the start is constrained. The table gives each assumption and why it
holds at the ports.

==============================================  ==============================================
Assumption                                      Why it holds
==============================================  ==============================================
``hresetn`` is low up to and at the second      The fabric reset lasts at least 2 ``hclk``
rising edge of ``hclk``                         cycles (Sorrel-BPE Specification, section 9.3)
``rst`` is high until ``clk`` has risen twice   The compute reset lasts at least 16 ``clk`` and
after the first rising edge of ``hclk``         4 ``hclk`` cycles (section 9.2). With both
                                                clocks running at any fixed ratio, at least two
                                                ``clk`` edges fall after the first ``hclk`` edge
==============================================  ==============================================

2.3 Run
-------

PDR proved the assertion and converged at frame 2 in 0.9 seconds. No helper
invariant was needed: the holding set changes only under ``apply``, which
follows an APPLY accepted with a legal set, and the request, its two
synchronizer stages and HELD can be set only after such a load. A cover run
of the same wrapper reaches a take of a seven-port set (8'h7F) at step 12,
so the assumptions leave the take reachable.

On the bad input, ``set_legal`` no longer contains ``~(&cfg_next.port_mask)``.
PDR returned a counterexample of 12 steps: after the resets, a write of 8'hFF
to PORT_MASK, an APPLY that is accepted, the request through the two
``clk`` stages, and a take at a slot start with the mask 8'hFF.

2.4 Reset order
---------------

With the minimum lengths of section 9.2 counted on each clock alone, the
proof fails. In the counterexample (a scratch run, step 35) ``clk`` rises 15
times before the first ``hclk`` edge, so the request synchronizer holds the
request's power-up value. ``clk`` rises once more with the second ``hclk``
edge and then stops while ``hclk`` gives its third and fourth. The compute
reset ends with a stale ``req_sync``, and a holding set of 8'hFF is taken. This needs a clock that stops during the reset, which the
specification does not rule out, but it does not happen with free-running
clocks. The mask is checked again at the take, so such a set would only be
counted MASK_REJECT, but its other settings would be used. The
specification did not state the order of the two resets at power-up. It now
does (Sorrel-BPE Specification, section 9.4, and Interface Specification,
section 7.3): ``hresetn`` must be sampled low by ``hclk`` before ``rst_n``
rises, and the release synchronizer then holds the compute reset for the two
``clk`` edges that the proof assumes. The RTL is unchanged.

3 Survivor 31
=============

3.1 Method
----------

The mutated netlist of the last whole sign-off run
(``build/signoff/full_r23/mutants/mutated.v``) was copied to
``build/formal/mutant31/``. Two copies were made with the selector module
replaced by a constant vector, one with no mutant on and one with bit 31 on.
In Yosys each copy was flattened, the SRAM outputs were cut into shared
inputs, and every flip-flop was turned into an input and an output
(``expose -evert-dff -dff``). A miter of the two copies then compares every
output and every next-state function for the same state and inputs. The
Yosys scripts (``miter.ys``, ``others.ys``, ``rdata.ys`` and ``char.ys``) lie
beside the copies.

The table gives the checks, all run with ``sat -prove`` in Yosys 0.69.

========================================================  ============================
Check                                                     Result
========================================================  ============================
All outputs and next-state functions except               Equal (560,016 variables,
``ahb_rdata``'s                                           14 s)
Each of the 32 bits of the next ``ahb_rdata``             Bits 10 and 11 differ, the
                                                          other 30 are equal
Bits 11:10 with the address of each of the 15 other       Equal
registers
Bits 11:10 for an ERRORS1 address with ``ahb_sel`` low    Equal
Bits 11:10 of the mutant on a read of ERRORS1             Always 2'b00
========================================================  ============================

3.2 Effect
----------

The mutant forces bits 11:10 of an ERRORS1 read to zero and changes nothing
else. These are bits 3:2 of the MASK_REJECT count, so the mutant shows only
once that count reaches 4. The cause lies in the form of the RTL that the
draw works on. Yosys builds the read multiplexer as one multiplexer for each
group of bits that the case items assign together, each with its own copy of
the address match, and the mutant sticks the match in the group that holds
bits 11:10. The record "Mutant Check on the Release 1.1 RTL" inferred bits
15:8, which is wrong.

A copy of ``rtl/bpe_ahb.sv`` with this effect applied by hand is
``build/formal/mutant31/bpe_ahb.sv``. It is not part of the repository. Its
difference is::

  -        read_value[15:0] = status_counters[47:32];
  +        read_value[15:0]  = status_counters[47:32];
  +        read_value[11:10] = 2'b00;

A miter of the copy against ``rtl/bpe_ahb.sv`` differs in bits 10 and 11 of
the next ``ahb_rdata`` alone, and only for an ERRORS1 address.

4 Survivor 98
=============

4.1 The lane alone
------------------

The lane and its mutant (comb 1's load without ``rst``, as in lane 1 of the
draw) do not have equal outputs. ``formal/lane_miter.sv`` compares ``sums``
in every cycle after a reset, from a start of zeros, and the bounded run
fails at step 3. A sample is taken in step 1 and the compute reset is high
again in step 2. The design's comb 1 sums load in that reset cycle and the
mutant's do not, so bits 159:80 of ``sums`` read 0x66F6F84F0F990A07B10
against zero.

4.2 From the lane to the accumulators
-------------------------------------

Four proofs follow the difference downstream. Each compares a design copy
with a mutant copy and assumes at its inputs only what the proof before it
guarantees at its outputs. The chain has no feedback, so the guarantees
compose.

======================  ========================  ==============================================
Proof and wrapper       Copies                    Guarantee, after the first three reset cycles
======================  ========================  ==============================================
``lane_ctrl``           one ``bpe_ctrl``, lane 1  The lane sums are equal in the cycle after
(``lane_ctrl_miter``)   as designed and mutated   each PRB end, when the store's ``done_1`` is
                                                  high and the holding registers load
``store``               two ``bpe_store``         The SRAM ``ce``, ``we`` and write data are
(``store_miter``)                                 equal in every cycle, the address in every
                                                  cycle with a bank enabled. ``code_valid`` is
                                                  equal, and the tags, ``first_word`` and
                                                  ``second_word`` are equal while it is high
``power``               two ``bpe_power``         ``energy_valid`` is equal, and the tags and
(``power_miter``)                                 energies are equal while it is high
``accum``               two ``bpe_accum``         The port sums, noise sums and ``sums_done``
(``accum_miter``)                                 are equal in every cycle
======================  ========================  ==============================================

The copies start from independent states, not from equal ones, and the
compute reset is free after the start, so a reset may fall anywhere in a
PRB. The other assumptions are listed below with their reasons.

=================================================  ================================================
Assumption                                         Reason
=================================================  ================================================
``scan_en`` and ``scan_mode`` low                  Mode ``func``
The compute reset is high in the first three       The specification asks for 16 cycles at least
cycles
The sample, the sequence bits, the other seven     Over-approximation of the beam select, the
lanes' sums, the configuration inputs of the       sequence generator and the crossing
control and ``jump_done`` are free, and shared
by both copies
Every SRAM bank of both store copies returns one   Sound while the SRAM pins of the two copies
free read word in each cycle                       are equal, which the store proof asserts
The narrowing, squarer trees, noise tree and       Each is a function of its inputs, so equal
accumulator adders are cut, and a cut output is    inputs give equal outputs
assumed equal in both copies when its inputs are
=================================================  ================================================

The proofs are k-induction runs on helper invariants, which are asserted and
proved with the rest. In ``lane_ctrl`` they tie the samples in flight in
stages 1 to 3 of the control to each other, and state that a comb's sums may
differ only while the next sample of that comb in flight is the first of its
PRB. In the other three they state that each copy's registers that load
under a valid bit are equal while that valid bit is high.

The power proof runs on Yices, because z3 (10 minutes) and PDR (15 minutes)
left it open. After the cuts, the widest sum in that model is the 24-bit
energy adder, far from the 64-bit sums on which the installed Yices is known
to pass a false property. Its bad input fails on Yices as it should.

4.3 What remains
----------------

Everything after the accumulators (the slot end, the ranker and the merge)
reads the port sums, the noise sums and ``sums_done``, which are equal in
every cycle, and signals of the control and the crossing, which the mutant
does not touch. From equal start states these units therefore behave
identically, and so do the ports of the block. This step rests on reading
``rtl/bpe_core.sv`` and ``rtl/sorrel_bpe.sv``, not on a proof. The lanes'
sums feed only the store, the store's outputs only the power unit and the
SRAMs, and the power unit's only the accumulators. Survivor 98 is thus
equivalent at the block's ports, in mode ``func`` and from a power-up reset
of at least three cycles.

4.4 The equivalence checker
---------------------------

The project's equivalence checker compares a netlist with a reference of the
RTL at the same ports. It refuses RTL and word-level cells as the candidate,
so the mutant lane was synthesized first. It then reported the mutant lane
not equivalent to the lane's RTL in every mode tried (free registers,
registers paired, and both designs after a reset of 16 cycles with the
unreset registers coupled), on the ``sums`` output. That answer is right at
the lane's own ports, as section 4.1 shows. The checker has no way to compare
an output only while a valid bit is high, and the lane alone has no control
to say when that is. At the level of the block the difference would have to
be shown harmless by a relation between registers that holds only part of
the time, and the lane's own netlist against its RTL in the same reset mode
already ran out of its 300-second budget without a relation. A whole block
run was not tried. sby stands in for it here. The commands and excerpts are
in ``tools/logs/lane_mutant_equivalence.txt``.

5 Not Checked
=============

* The step from the accumulators to the ports of the block (section 4.3) is
  argued from the RTL, not proved.
* The proofs of survivor 98 cover lane 1, where the draw placed the mutant,
  with the other lanes as free inputs, and the RTL, not the mutated netlist.
* The power proof rests on Yices alone (section 4.2).
* The mask proof covers the APPLY check alone. The compute side's own check
  at the take lies outside its scope, and the other legality rules of the
  Sorrel-BPE Interface Specification, section 5.1, were not proved.
* Survivor 31's effect was found on the netlist of run ``full_r23``. A new
  draw or another synthesis of the read multiplexer may place the mutant
  elsewhere.
