.. ============================================================================
.. release_1_4.rst : clean clone and release inputs of release 1.4
.. ============================================================================

=====================================
Release 1.4: Clean Clone and Inputs
=====================================

1 Clean Clone of the Release
============================

A clean clone of the release commit ``747bdea``, with the locked files
beside it, ran ``make signoff`` and then ``make handoff`` in 110 minutes
(6,570 s), beside CI for the first 21 minutes. ``make signoff`` took each
block in turn.

For ``sorrel_bpe``, synthesis and ``make layout`` rebuilt the netlist, DEF,
GDS, Verilog and SPEF of r23 byte for byte, although the synthesis script and
six flow scripts changed for the derivative. For ``sorrel_bpe_b4`` they
rebuilt those of layout b4_5 byte for byte. The whole sign-off run gave
SIGNOFF PASS for each block, with 29 checks passed, the lock and the record
among them::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sorrel_bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sorrel_bpe_b4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block's own checks passed for both: the clock tree and its bad inputs,
the SLVT share (7.4% and 6.3%), the scan shift through all 16 chains and its
broken-chain tests, the four-state runs on the RTL and the netlist, the
enables of all 81 and 53 clock gates, the SRAM input hold, the power classes,
the model check, the abutted pair, the bad inputs of the hand-off checks, and
the function checks: every proof passed, every bad input of the proofs failed
as required, and the injection run passed in the simulator and in Verilator
while its bad inputs failed.

``make handoff`` wrote both hand-offs, 17 files and a MANIFEST each. The
MANIFEST of ``sorrel_bpe`` equals that of release 1.3 except its
source-revision line. That of ``sorrel_bpe_b4`` equals the one written on
b4_5 in the working build except its source-revision and layout-folder lines
and the checksums of the model and pair reports, which name the folders they
read. The derivative's reports give 0.53 / 0.37 / 0.35 ps for the models at
SS, TT and FF, +392.07 ps setup at SS and +62.35 ps hold at FF for the pair
with the models, and 0.000 ps for the hand-off constraints in every file.

2 Continuous Integration
========================

CI (``.ci/run``, ``make ci``) passed on a fresh clone of ``747bdea`` with an
empty HOME in 21 minutes (1,260 s), beside the clean clone. It ran the model
tests and the derived top's check, then both blocks side by side. Before the
release it passed on ``99cd5e4`` in 25 minutes beside the derivative's whole
sign-off run.

3 Inputs Changed Since Release 1.3
==================================

``make release-inputs RELEASE_COMMIT=0c68f07
RELEASE_REPORT=build/signoff/full_r23_13/report.json RELEASE_ARGS="--bench-release
--derivative design_b4.json"``, with r23's stage stamps, lists 99 changed
files. The derivative's own files (its design description, top, settings,
sign-off configuration and limits, and case folder) and the bench are listed
apart. Eight files that ``sorrel_bpe`` reads changed as well, so the check
fails. The table gives each with its reason.

==========================  ================  ==================================================
File                        Input of          Reason
==========================  ================  ==================================================
``tools/synth.tcl``         synthesis         Takes the top from ``SYNTH_TOP``, ``sorrel_bpe``
                                              unless the make include names the derivative
``flow/settings.tcl``       layout            New settings with ``sorrel_bpe``'s values, and the
                                              derivative's settings file sourced last
``flow/floorplan.tcl``,     layout            Branches on the new settings: centred SRAM row,
``flow/pins.tcl``,                            pins over the whole edge, column clock regions,
``flow/place.tcl``,                           spines, gates moved to their registers; port-path
``flow/cts.tcl``,                             reports in the logs
``flow/route.tcl``
``flow/views.tcl``          hand-off views    The block's name from BLOCK; no layout stage reads
                                              it, but the check counts every file in ``flow/``
==========================  ================  ==================================================

With these files, synthesis gave r23's netlist byte for byte (run syn_b4's
check, ``runs/synthesis_b4.rst``), ``make layout`` of ``sorrel_bpe`` gave
r23's DEF, GDS, Verilog and SPEF byte for byte in a scratch folder
(``runs/layout_b4.rst``), and the clean clone of section 1 did the same.

The bench changed (``runs/bench_1_4.rst``, section 2), and the function checks
of ``sorrel_bpe`` gave the same mutant draw, survivors and figures as release
1.3, there and in the clean clone's whole run.

4 After the Release
===================

Commit ``1f2e679`` folds the repeated proof code. It changes only files under
``formal/`` and their record, which no synthesis, layout or sign-off run
reads. Every proof gave the same result, engine and counterexample step for
both blocks, and ``make function-checks`` passed for both
(``runs/proofs_1_4.rst``, section 6.4).
