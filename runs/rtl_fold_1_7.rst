.. ============================================================================
.. rtl_fold_1_7.rst : BEAM_GROUP fix folded into the RTL
.. ============================================================================

===========================================
BEAM_GROUP Fix in the RTL, Release 1.7
===========================================

1 Change
========

Release 1.6 fixed the range of BEAM_GROUP by a metal-only ECO on the base
layers of release 1.5, with the RTL, model and testbench changes kept as the
patches of ``eco/beam_group_range/``. Release 1.7 is a spin of all layers,
so ``rtl/``, ``model/`` and ``tb/`` take those patches as they stand:

- ``rtl.patch`` on ``rtl/bpe_ahb.sv`` and ``model.patch`` on
  ``model/bpe_model.py`` and ``model/tests/test_model.py``, applied with no
  fuzz.
- ``bench.patch`` on ``tb/bpe_tb_tests.svh``. The result is byte for byte
  the locked testbench of release 1.7, which the lock check compares.

The folder stays as the record of release 1.6. Its make rules, the two ECO
configurations and the rows of ``runs/signoff.csv`` that they wrote have
left main, because nothing is left for them to patch.

2 Netlists
==========

The unchanged synthesis script gave both blocks the ECO's reference netlists
of release 1.6, byte for byte. The references were those that the clean
clone of release 1.6 (commit ``4aeb83f``) built with ``make fix-synth``. The
comparison was repeated after the constraints took the period from the
design description, and after the speed grade's pipeline entered the RTL
behind its define.

=================  ====================  ====================  ===========
Block              Netlist (sha256)      Cells, registers      Reference
=================  ====================  ====================  ===========
``sorrel_bpe``     ``60323589...6c33``   49,954, 14,048        equal
``sorrel_bpe_b4``  ``785afff2...8f6f``   41,318, 11,104        equal
=================  ====================  ====================  ===========

Both new base layouts, r25 and b4_7, were made from these netlists with the
flows of release 1.6 unchanged (``runs/signoff_1_7.rst``).
