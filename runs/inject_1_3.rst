.. ============================================================================
.. inject_1_3.rst : port mask check at the take, by fault injection
.. ============================================================================

=================================================
Fault Injection: the Port Mask Check at the Take
=================================================

1 Scenario
==========

When the compute side takes a set at a slot start, it checks the port mask
again (Sorrel-BPE Specification, section 7.1). A mask with more than seven
ports is rejected, counted MASK_REJECT in ERRORS1[15:8] and acknowledged, and
the old set stays in use. APPLY already refuses such a mask with ERROR, so no
sequence at the ports reaches this check. The bench's runs never produced a
MASK_REJECT event, and mutant 31 of the release 1.1 draw, which cuts the read
of ERRORS1, survived for that reason.

The run ``inject`` forces the mask of the holding set while a request is
pending, after APPLY and before the next slot start. Its expected lists and
counters come from the reference model through ``make cases``
(``tests/cases/inject.hex``). The model gained one call, which replaces the
mask of the held set, and the existing check at the take decides the outcome.
The run has five slots with DMRS pairs and 255 slot starts without DMRS, in
these steps:

1. Set A (ports 0 to 3) is applied and a slot is checked.
2. Set B (ports 2 to 5, REPORT_SHIFT 7) is applied, and PENDING and HELD are
   read as 1. The mask 0xFF is forced onto the holding set. At the take the
   counters must read MASK_REJECT 1 and CUT 0, the slot's own lists must be
   those of set A, PENDING must clear, APPLY must read 0x2 and STATUS must
   read READY and HELD. The force is then released.
3. Set B is applied again with the mask 0xFE (seven ports) forced. The lists
   must use ports 1 to 7 and MASK_REJECT must stay 1. A further slot after
   the release keeps the same set.
4. Set B is applied 255 more times with 0xFF forced, and each take happens
   at a slot start of 12 samples without DMRS. ERRORS0 and ERRORS1 are read
   after each take against the model, so MASK_REJECT counts 2 to 255 and
   then holds at 255, and every bit of ERRORS1[15:8] is read as 1. A last
   slot checks that the seven-port set is still in force.

2 Injection
===========

The sign-off bench must never name a signal inside the design, because the
design check ``bench/inside`` fails on it and the mutant runs use a flattened
netlist. The force is therefore placed in a separate top,
``tests/inject/bpe_inject_tb.sv``, which instantiates ``sorrel_bpe_tb`` as
``bench``. The bench's task (``tb/bpe_tb_inject.svh``) drives every step
through the ports and raises ``inject_request`` with ``inject_mask``. The top
reads both by hierarchical reference. It copies ``bench.dut.u_cfg_cdc.hold``,
replaces the mask and forces the copy onto the holding set, and it releases
the force when the request falls. The holding set is stable while its
request is pending, so the forced copy differs from it in the mask alone.

Without this top no mask is forced and the run fails, as it should. The test
is therefore not one of the sign-off runs in the design description. The
plusarg ``+inject_off`` keeps the top from forcing, which gives the same
result as the bench alone.

3 Runs
======

``make inject`` runs the top in the simulator (four states, registers
starting unknown) through the wrapper script in ``tools/``. ``make
inject-verilator`` builds the same top with Verilator as the sign-off bench
is built (``--binary --timing --timescale 1ns/1ps``, ``--x-initial unique``,
``--x-assign unique``, run with ``+verilator+seed+1`` and
``+period_ns=0.8888``). Both pass only on the line BENCH PASS with no FAIL
line. The kit cells of the RTL come from ``scripts/cell_models.py`` and
``tests/scan/icg_model.v``. The SRAM model is the kit's, copied with its
write corrected, since the kit's model ORs each write into the old word.

The whole bench runs inside one initial block, which Verilator emits as one
function of about 160,000 lines. At ``-O1`` this file alone took 575 s to
compile, so the Verilator build compiles the model at ``-O0``. The sign-off
command's own build also compiles that function without optimization.

The table gives the times of a clean sequence in ``build/inject``, each
target started alone with ``make TARGET``.

==================================  ===========  =================================
Target                              Wall time    Result
==================================  ===========  =================================
``make cases``                      4.6 s        inject.hex, inject_bad.hex new,
                                                 other case files unchanged
``make build/inject/files.f``       2.0 s        ``build/inject/files.f``
``make inject``                     1.2 s        3,257 checks, 0 failures,
                                                 67,307 cycles, PASS
Verilator build                     60.0 s       ``build/inject/verilator/obj``
``make inject-verilator``           5.6 s        3,257 checks, 0 failures,
                                                 67,307 cycles, PASS
``make test-inject``                12.5 s       four runs, each FAIL as required
==================================  ===========  =================================

``make model-test`` passes with the two new model tests (126 tests). After
``make cases``, ``git diff --stat tests/cases`` lists no changed file. The
design check passed with the new include in the bench (``signoff run
signoff/sorrel_bpe.toml --only design --out build/signoff/inject_1_3``,
``bench/inside``: 0 places).

4 Bad inputs
============

``make test-inject`` runs the top four times and requires each run to fail
on the counters of the slot that holds the first take. In
``tests/cases/inject_bad.hex`` the model leaves out the forced eight-port
mask, so it expects set B in force and MASK_REJECT 0. With ``+inject_off``
nothing is forced. Each input runs in the simulator and in Verilator. The
bad case file gave 263 failures and the run without a force 286, alike in
both. The lines that the target looks for were::

  FAIL inject cycle 14438: counters after plan 1: expected ... CUT 0 MASK_REJECT 0, read ... CUT 0 MASK_REJECT 1
  FAIL inject cycle 14438: counters after plan 1: expected ... CUT 0 MASK_REJECT 1, read ... CUT 0 MASK_REJECT 0

The bench alone (top ``sorrel_bpe_tb``, ``+test=inject``) failed in the
simulator in the same way as with ``+inject_off``, in
``build/inject/bench_alone``.

5 Mutant 31
===========

Mutant 31 was applied by hand to a copy of ``rtl/bpe_ahb.sv`` outside the
repository (``build/formal/mutant31/bpe_ahb.sv``). The copy reads bits 11:10
of ERRORS1 as zero, which are bits 3:2 of MASK_REJECT. A count of 1 leaves
those bits at zero, so the first three steps alone cannot catch it, and the
count is taken to 255 for that reason. The copy replaced the RTL file in a
scratch file list, ``build/inject/mutant31/files.f``, and the run was
repeated in the simulator (``sh tools/inject.sh build/inject/mutant31/sim
build/inject/mutant31/files.f +test=inject +period_ns=0.8888``) and in
Verilator (the build command of ``make inject-verilator`` with that list,
in ``build/inject/mutant31/verilator``). Both failed at the first count
with bit 2 set::

  FAIL inject cycle 29168: counters after plan 6: expected ... CUT 0 MASK_REJECT 4, read ... CUT 0 MASK_REJECT 0
  RESULT inject: 3257 checks, 194 failures, 67307 cycles
  BENCH FAIL

The simulator's run took 1.1 s, and Verilator took 65.0 s to build and 5.1 s
to run. The mutant is caught by this run. The same top on the RTL passed
(section 3).

6 Open points
=============

* The sign-off mutant check runs only the benches of the design description
  on a netlist without internal names, so it still counts mutant 31 as a
  survivor. This run is a separate check and does not change that figure.
* The run covers the check at the take and the read of ERRORS1[15:8]. A
  forced mask is not a fault that the design can meet at the ports, and no
  run covers a holding set torn by a real crossing fault.
* After a release the holding set keeps the forced value until the next
  APPLY writes it. The run applies a new set before each force, so this does
  not affect it.
