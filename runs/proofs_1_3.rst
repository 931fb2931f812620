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
accumulators, and a structural check of the whole block shows that every
path from the mutated registers to a port, or to a register outside those
four units, passes a boundary that the proofs hold equal.

The proofs live in ``formal/`` and run with ``make proofs``. ``make
test-proofs`` runs each of them on a copy of one RTL file with one change,
made under ``build/formal/mutants/`` at run time, and passes only when every
one of those runs fails with a counterexample. The table gives the run of
``make -j2 proofs test-proofs`` (build folder ``build/formal``), which took
1 minute 32 seconds of wall time with at most four solver processes. Run one
after another, ``make proofs test-proofs`` took 3 minutes 20 seconds.

========================  ==============  ========  =======  ===========================
Proof                     Engine          Depth     Time     Result
========================  ==============  ========  =======  ===========================
mask_legality             abc pdr         frame 2   0.8 s    PASS
mask_reach (cover)        smtbmc z3       12 steps  1.4 s    PASS, reached
lane_ctrl                 smtbmc z3       k = 3     8.7 s    PASS
store                     smtbmc z3       k = 3     90.1 s   PASS
power                     smtbmc yices    k = 1     18.6 s   PASS
accum                     smtbmc z3       k = 1     17.3 s   PASS
cone (structural)         yosys           none      3.7 s    PASS, no path past the cuts
========================  ==============  ========  =======  ===========================

Each bad input is a copy of one RTL file, and the table gives the change and
the assertion that failed.

========================  ===========================================  ======  ==========================
Run                       Change                                       Time    Failed assertion
========================  ===========================================  ======  ==========================
mask_legality_unchecked   APPLY without the port mask check            1.0 s   take_mask_legal, step 12
lane_outputs              comb 1 load without ``rst`` (survivor 98)    0.5 s   lane_sums_equal, step 3
lane_ctrl_first_clear     first sample no longer clears the sums       7.3 s   sums_at_prb_end, step 19
store_holding_open        holding registers load in every cycle        3.4 s   code_second_word, step 7
power_stage_early         squarer inputs load on code_valid            9.8 s   energy_values, step 7
accum_update_open         port sums update in every cycle              2.7 s   accumulators, step 4
cone_slot_start           a lane 1 sum bit also starts the slot end    3.5 s   sums_at_prb_end read in
                                                                               ``bpe_core``, 5 ports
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

4.3 From the lane to the ports
------------------------------

The step beyond the chain is checked on the structure of the whole block by
``make proof-cone`` (``formal/mutant_cone.py``, build folder
``build/formal/cone``). Yosys reads the files of ``design.json`` with
``read_slang``, top ``sorrel_bpe``, with the clock gate cell, the reset bypass
cell and the SRAM macro as black boxes. The design is flattened, ``scan_en``
and ``scan_mode`` are tied low, and the fan-out of lane 1's comb 1 sum
registers and of their clock gate enable (``load``) is followed bit by bit.
Every cell is taken to pass each input to each of its outputs, which can
only widen the cone. The boundaries are named as in the miters' assertions.
The walk stops at a boundary that is asserted in every cycle. A boundary
asserted only under a condition is followed into the proved unit that reads
it, and any other reader is a finding unless it samples the boundary only
under that condition. The SRAM macro, which samples its address only with
``ce_in`` high, is the one such reader allowed, and only if ``ce_in`` is the
bank's ``ram_ce`` bit.

The check passes only if all of the following hold:

* the cone reaches no cell outside the four proved units and no output port,
* every input that a miter shares between its two copies lies outside the
  cone, including the control of the lane proof and the SRAM read word of
  the store proof,
* every input that a miter pairs is driven by the boundary before it,
* no cut that is read outside the proved units can differ before cycle 3,
  from which the proofs assert. From equal start states the enable can
  differ first in cycle 0 and the comb 1 sums in cycle 1, and each register
  on a path adds a cycle.

The table gives the report of the passing run.

==================================================  ==============================
Item                                                Result
==================================================  ==============================
Bits in the cone                                    50,374
Cut at ``sram_wdata``                               first reached in cycle 3
Cut at ``accumulators``                             first reached in cycle 6
``sums_at_prb_end`` followed into the store         from cycle 1
``code_second_word`` followed into the power unit   from cycle 3
``energy_values`` followed into the accumulators    from cycle 5
Other boundaries (``ram_ce``, ``ram_we``,           not reached
``ram_address``, ``code_valid``, the code tags,
``first_word``, ``energy_valid``)
Cells outside the four units reached                0
Output ports reached                                0
Shared input bits in the cone                       0 of 2,451
==================================================  ==============================

``make test-proof-cone`` runs the same check on a copy of
``rtl/bpe_core.sv``, made at run time under ``build/formal/cone/slot_start/``,
in which the slot end's ``start`` is ``sums_done | lane_sums[1][80]``. It
fails as it must (``build/formal/cone/cone_slot_start/report.txt``)::

  $flatten\u_core.$0 ($or, u_core) reads u_core.lane_sums, held equal only
  while u_core.u_store.done_1 is high (sums_at_prb_end), from cycle 1
  output port report_out_valid is reached

The report goes on to ``report_out_port``, ``report_out_slot``,
``report_out_list`` and ``ahb_rdata``. Two scratch copies, not kept as make
targets, fail as well. With bit 5 of ``second_word`` in place of the sums
bit (``build/formal/cone/scratch_second_word``) the finding is a read of
``code_second_word`` outside ``code_valid``. With three sums bits XORed into
the power unit's ``code_shift`` (``build/formal/cone/scratch_code_shift``)
the findings are that read and three shared inputs of the power proof in the
cone, and no port is reached.

4.4 Result for survivor 98
--------------------------

The chain of section 4.2 and the check of section 4.3 together show survivor
98 equivalent to the design at every port of the block in every cycle, under
these conditions:

* both start from equal states, the SRAM contents included,
* mode ``func`` (``scan_en`` and ``scan_mode`` low),
* the compute reset is high in the first three cycles, which the
  specification's 16 cycles cover, and is free afterwards,
* the assumptions of section 4.2, of which the shared inputs and the SRAM
  read word are now checked to lie outside the cone.

Logic outside the cone is the same in both and sees the same inputs. The
cone meets that logic only at boundaries that the proofs hold equal from
cycle 3 on and that cannot differ earlier. Section 5 lists what this rests on
that no tool checked.

4.5 The equivalence checker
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

* The boundaries and the paired and shared inputs that the structural check
  uses are copied by hand from the miters into ``formal/mutant_cone.py``. A
  change of a miter needs the same change there.
* The store proof assumes the lane sums equal while its own ``done_1`` is
  high. The lane proof asserts them under a register of ``prb_end`` that its
  miter builds like ``done_1``. That the two are the same signal is read from
  the RTL.
* The SRAM macro is a black box in the structural check. That it samples its
  address only with ``ce_in`` high, and that its read word depends only on its
  pins and contents, is taken from its behavioral model. The address lies
  outside the cone, so this part of the check was never exercised, and no bad
  input covers the cycle 3 rule either.
* The structural check reads the RTL with ``read_slang --keep-hierarchy``,
  which the frontend's help calls experimental. The proofs read it without
  that option.
* The proofs of survivor 98 cover lane 1, where the draw placed the mutant,
  with the other lanes as free inputs, and the RTL, not the mutated netlist.
* The power proof rests on Yices alone (section 4.2).
* The mask proof covers the APPLY check alone. The compute side's own check
  at the take lies outside its scope, and the other legality rules of the
  Sorrel-BPE Interface Specification, section 5.1, were not proved.
* Survivor 31's effect was found on the netlist of run ``full_r23``. A new
  draw or another synthesis of the read multiplexer may place the mutant
  elsewhere.
