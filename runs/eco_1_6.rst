.. ============================================================================
.. eco_1_6.rst : BEAM_GROUP range ECO on r24 and b4_6
.. ============================================================================

=====================================
BEAM_GROUP Range ECO, Release 1.6
=====================================

1 Change
========

BEAM_GROUP was held in three bits, so a write of 8 to 15 kept bits 2:0 and
APPLY took a group inside the stream with OKAY. The ECO ``beam_group_range``
adds bit 3 as one new register of the register file and refuses a set with
it high, in metal on the base layers of release 1.5 (Sorrel-BPE
Specification, section 15). The ECO layouts are r24e1 (``sorrel_bpe``, on
r24) and b4_6e1 (``sorrel_bpe_b4``, on b4_6), built by ``make fix-layout``
into ``build/eco/beam_group_range/layout`` and
``build/sorrel_bpe_b4/eco/beam_group_range/layout``.

``rtl/``, ``tb/``, ``model/``, the synthesis and flow scripts and both base
layouts are those of release 1.5: synthesis of the base still gives the
netlist of release 1.4 (stamp ``07fa9538...`` for ``sorrel_bpe``), and every
stage stamp of r24 equals its inputs. ``make fix-source`` copies the sources
and applies ``rtl.patch``, ``model.patch`` and ``bench.patch`` with no fuzz.
``make test-fix-source`` changes one context line of a copy of the RTL patch,
and the copy stops the build with two hunks failed, as it must. The model
tests of the patched copy pass (140 tests, ``make fix-model-test``).

The reference netlists of the patched copy (``make fix-synth``, unchanged
synthesis script) hold one register more than the base netlists, 14,048 and
11,104, with 49,954 and 41,198 cells against 49,561 and 41,551 of the base.
The new register is ``u_ahb.beam_group_high$_SDFF_PP0_``, and the RTL patch
changes the next state of ``u_ahb.apply_phase``, ``u_ahb.ahb_readyout``,
``u_ahb.ahb_resp`` and ``u_ahb.ahb_rdata[3]``. That list was read from the
RTL patch. The whole sign-off's equivalence check proved each ECO layout equal
to its reference netlist (section 4), which covers every register.

2 Bench Patch
=============

The bench patch was written from the revised interface specification
(sections 3, 4, 5.1 and 5.1.1) apart from the RTL patch, whose text it never
read (DR-22). It changes ``tb/bpe_tb_tests.svh`` alone, in seven hunks. The
table lists each hunk, with line numbers of the patched file and its reason.

====  ===========  =============================================  =================================================
Hunk  Lines        Change                                         Reason
====  ===========  =============================================  =================================================
1     373          Writable mask of BEAM_GROUP 0x7 to 0xF         The field is bits 3:0 (interface specification,
                                                                  section 4)
2     567, 572     Loop over groups 4, 7 and 8 takes the write    A write of 8 is kept and refused at both sizes
                   modulo 16 instead of modulo 8, comment         (section 5.1), no longer taken as group 0
                   shortened
3     742-796      New task ``check_group_range``                 0 to 15 and 16 written, read back and applied:
                                                                  ERROR exactly for (group + 1) x BEAMS > 32, the
                                                                  legal ones taken at a slot start, 16 read as 0
                                                                  and taken (DR-23); APPLY and reads in the data
                                                                  phase of writes that set and clear bit 3
4     808          ``check_group_range()`` at the end of the      Every existing check of the run keeps its stimulus
                   ``ahb`` run                                    and order
5     905-950      New tasks ``group_after_fabric_reset`` and     Fabric reset between the write and APPLY and in
                   ``check_group_resets``                         the first cycle after the write (the field reads
                                                                  0, APPLY taken); compute reset between the write
                                                                  and APPLY (the field kept, APPLY refused)
6     1091-1092    ``check_group_resets()`` at the end of the     After the last existing check of the run
                   ``resets`` run
7     1178-1189    End of the ``config`` run: set 0 written with  A group written through a wrapping value measures
                   BEAM_GROUP = 16 + its group, read back, and    the lanes of its own group, with the exact beam
                   its plan run again against the case file's     indexes and powers of the case file (16 at 8
                   report words                                   beams, 20 at 4 beams)
====  ===========  =============================================  =================================================

No run was added (9 and 10 runs), no case file changed, and the bench reaches
nowhere inside the design. The runs that the patch leaves alone give the
check and cycle counts of the release 1.5 sign-off. On the base RTL the
patched bench fails in the ``ahb`` and ``resets`` runs of both blocks (the
mask, the write of 8, values 8 to 15, the back-to-back list and the compute
reset). The fabric-reset checks and the 16 + G check cannot fail there,
since the base already reads 0 and takes 16 modulo 8 as 0. A copy of the
bench without the reset pulses failed the fabric-reset checks, and the drawn
mutant of the new bit failed the 16 + G check in ``sorrel_bpe``.

3 Mapping and Paths
===================

The spare patches are ``eco/beam_group_range/sorrel_bpe.patch`` (11 spares of
islands 074 and 058) and ``eco/beam_group_range/sorrel_bpe_b4.patch`` (12
spares of islands 058, 038 and 031). The specification, section 15.3, gives
each spare with its function. The slack of the paths that the new term joins
was read on the base before the islands were chosen, and again on the ECO
layouts (``make fix-paths``, flow extraction, in ps).

==============================================  ========  ========  ========  ========
Path                                            r24       r24e1     b4_6      b4_6e1
==============================================  ========  ========  ========  ========
``ahb_wdata`` to the response registers, SS     +528.9    +480.1    +603.5    +549.9
``ahb_wdata[3]`` to the response registers, SS  +596.3    +541.8    +623.5    +549.9
Read data bit 3, SS                             +513.8    +399.4    +534.2    +405.7
New register D, SS                                        +930.1              +929.6
New register D, hold at FF                                +21.9               +24.3
Scan link into the new register, hold at FF               +18.9               +18.2
Scan link behind it, hold at FF                           +20.6               +21.0
==============================================  ========  ========  ========  ========

The first ECO layouts of both blocks left the detailed router's neighbour
nets out of the patch: the frozen check counted 29 rerouted nets where the
patch stage had touched 26 and 28. The neighbours were named with
``reroute``, and the stage ran again until every rerouted net was named
(three runs in ``sorrel_bpe``, 30 named and 29 rerouted, one named neighbour
came back on its old tracks). In the derivative the first patch took both
NAND2 of islands 058 and 038, and the spare check of the ECO layout found 11
cells up to 19.18 um from a free NAND2 (limit 18 um). One NAND2 was moved to
island 031, which left every type within 18 um, and the stage ran twice more
for the neighbours (32 named, 30 rerouted).
