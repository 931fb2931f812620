.. ============================================================================
.. eco_1_5.rst : rehearsal of the metal-only ECO stage on r24 and b4_6
.. ============================================================================

================================================
Rehearsal of the Metal-Only ECO Stage
================================================

1 Rehearsal
===========

The metal-only ECO stage (``flow/eco_patch.tcl``, ``make eco-patch``) was
rehearsed on each new base layout with a patch that changes no function: an
inverter pair of spares put in front of a register input of the register
file (``u_ahb``). ``make eco-rehearsal-patch`` chose the net among the
register file's 124 single-load register inputs with at least 300 ps of
setup slack, as the one with the most hold slack, and took the two
inverters of the free island nearest to the register. The patches are
``eco/rehearsal_sorrel_bpe.patch`` and ``eco/rehearsal_sorrel_bpe_b4.patch``,
and ``eco/README.rst`` gives their format.

The stage ran on copies of ``build/layout`` and
``build/sorrel_bpe_b4/layout``, whose ``5_final.odb``, ``final.def``,
``final.v`` and ``final.spef`` were checked equal by checksum to r24 and
b4_6, so that no rebuild could change the frozen start during the sign-off.
``make eco-patch test-eco-patch`` then ran again on the layouts themselves,
as ``make signoff`` does, and passed.

==========================  ===================================  ===================================
Figure                      r24                                  b4_6
==========================  ===================================  ===================================
Net and register input      ``_015748_`` into                    ``_12169_`` into
                            ``u_ahb.ahb_rdata[30]/D``            ``u_ahb.cfg[49]/D``
Spares                      ``spare_074_inv0``, ``_inv1``,       ``spare_058_inv0``, ``_inv1``,
                            10.0 um from the register            5.9 um from the register
Setup at the pin, SS        +506.3 to +454.6 ps                  +881.1 to +844.3 ps
Hold at the pin, FF         +48.0 to +65.7 ps                    +45.2 to +59.2 ps
Cells added, removed,       0, 0, 0, 0                           0, 0, 0, 0
resized, moved
Nets routed again           4                                    4
Router markers, DRC         0, 0                                 0, 0
Block worst setup / hold    +22.5 / +9.0 ps, as the base         +41.1 / +5.2 ps, as the base
Stage time                  about 1.5 minutes                    about 1.5 minutes
==========================  ===================================  ===================================

The slacks at the pin are the sign-off's, on the base (whole runs full_l5
and full_l6) and on the patched layout. The four rerouted nets are the
original net, the two new nets and the island's low tie net, which lost the
first inverter's input. The router moved no other wire of its own accord.

2 Sign-off
==========

Each rehearsal layout was judged with its ECO configuration
(``signoff/sorrel_bpe_eco.toml``, ``signoff/sorrel_bpe_b4_eco.toml``), which
holds the block's locked limits and a frozen section whose start is the base
layout's DEF, keeping the base layers, pins, ports and outline::

  signoff run signoff/sorrel_bpe_eco.toml -D base=build/eco/base_sorrel_bpe \
    -D eco=build/eco/rehearsal_sorrel_bpe \
    --only frozen,equiv,parasitics,slack,electrical,routing,lvs,drc -j 4 \
    --out build/eco/signoff_rehearsal_sorrel_bpe

and the same for the derivative. Both gave SIGNOFF PARTIAL with the eight
checks passed, the best verdict of a run with ``--only``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 543 s
   PASS  slack        36 of 36 items passed, 545 s
   PASS  routing      6 of 6 items passed, 819 s
   PASS  drc          3 of 3 items passed, 1573 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
            nets_rerouted 4, router_violations 0, drc_violations 0

The derivative's run gave the same figures (frozen 184 s, drc 1,048 s). Every
worst slack of the sign-off, in both modes at SS, TT and FF, equals that of
the base run.

3 Bad Inputs
============

``make test-eco-patch`` applies each rehearsal patch again to its own result,
where the stage must find the spares in use and the new nets existing, and a
patch with an unknown spare, an undeclared net, a register named as a spare
and an unknown statement, where it must report each. Both end with "nothing
changed" and the base is not written. The frozen check failed as it must on
a layout whose fill had moved: with the base of r23 and a scratch copy that
held one more island, it reported 22 changes under ``base_layers``.

4 Not Checked
=============

The whole sign-off was not run on the rehearsal layouts, so lock, bench,
structure, crossings, clocks, power, IR and record did not judge them. The
hook-up of a used spare flop to a clock leaf and a scan chain (the
specification, section 14.7) was not rehearsed, and the clock-tree, scan and
spare checks were not run on the rehearsal layouts. The router's stop on a
pin without an access point, which the ``reroute`` statement is meant to
mend, did not occur. No make rule applies an RTL patch to a copy of the
sources yet.
