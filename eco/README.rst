.. ============================================================================
.. README.rst : metal-only ECO patches and their format
.. ============================================================================

==========================
Sorrel-BPE metal-only ECOs
==========================

1 Design
========

A metal-only ECO changes the function of a routed block without touching its
base layers. Every new gate of the change is mapped onto a spare cell that the
placement stage left in an island on a regular grid, and the change itself is
a list of new connections. The patch stage reads that list, reconnects the
named spares and the loads that they take over, destroys the wires of every
net that gained or lost a pin, and routes those nets again. No cell is
created, moved, resized or removed, and the fill stays in place.

A patch is a plain text file in this folder, named after the change
(``eco/NAME.patch``). The stage works on a copy of the block's routed
database and writes a layout of its own to ``BUILD/eco/NAME/``, where
``BUILD`` is ``build`` for ``sorrel_bpe`` and ``build/sorrel_bpe_b4`` for the
derivative. The base layout is never written.

2 Patch format
==============

A patch holds one statement per line. A ``#`` starts a comment that runs to
the end of the line, and blank lines are ignored. Names are written as the
routed database gives them, with the escapes of the DEF
(``u_ahb.ahb_rdata\[30\]$_DFFE_PP_``). A pin is named ``INSTANCE/PIN``.

The statements are listed in the table below.

==============================  ===============================================
Statement                       Effect
==============================  ===============================================
``net NAME``                    Creates the signal net ``NAME``, which must
                                not exist.
``connect SPARE/PIN NET``       Takes the spare pin off its tie net (an input)
                                or out of the open (an output) and connects it
                                to ``NET``, an existing net or one made by
                                ``net``.
``move INSTANCE/PIN FROM TO``   Moves the input pin of a logic cell from net
                                ``FROM``, which it must be on, to net ``TO``.
``reroute NET ...``             Routes the named nets again though their pins
                                do not change.
==============================  ===============================================

The rehearsal patch of ``sorrel_bpe`` shows the usual shape of a change: new
nets, the spares' pins, then the loads that move behind the new logic.

.. code-block:: text

   net      eco_rehearsal_074_a
   net      eco_rehearsal_074_b

   connect  spare_074_inv0/A  _015748_
   connect  spare_074_inv0/Y  eco_rehearsal_074_a
   connect  spare_074_inv1/A  eco_rehearsal_074_a
   connect  spare_074_inv1/Y  eco_rehearsal_074_b

   move     u_ahb.ahb_rdata\[30\]$_DFFE_PP_/D  _015748_  eco_rehearsal_074_b

A spare input that the change does not use stays on its tie net, so a
2-input gate used as an inverter needs its other input tied to the
non-controlling value. That is done by connecting the pin to the island's
other tie net (``spare_074_lo`` or ``spare_074_hi``).

3 Validation
============

The stage checks the whole patch against the base database before it changes
anything, and fails with every fault listed by file and line. A patch fails
when any of the following holds:

- a connected cell does not carry the spare prefix and an island number
  (``spare_NNN_``), or does not exist;
- a spare is already in use, that is, one of its inputs is off the tie nets
  of its own island or one of its outputs is on a net;
- a pin is named twice, or a spare input is connected to the tie net of
  another island;
- a net that a statement names neither exists nor is made by ``net``, a
  ``net`` names an existing net, or a moved pin is not on its ``FROM`` net;
- a statement is unknown, or has the wrong number of names.

After the edits and before any wire is removed, every touched net must have
exactly one driver and every new net at least one load.

4 Patch stage
=============

The stage ``flow/eco_patch.tcl`` opens the base database with the flow's
settings and reads the base parasitics into both corners. Then it

1. records the worst setup and hold slack of the block and the slack at each
   pin that the patch names,
2. starts an incremental global route, clears the dont-touch of the used
   spares, and makes the connections,
3. destroys the wires of every touched net, the tie nets that lost a pin
   included, and ends the incremental global route,
4. runs the detailed router with the flow's layers, seed and iteration count,
   and fails on any marker that it leaves,
5. writes the database, DEF and netlist, extracts the wires, and records the
   same slacks again, and
6. merges the GDS.

A used spare keeps no dont-touch, since it is logic from then on. The tie nets
get theirs back after the edit.

The stage reads and writes the files in the table below. ``BASE`` is the base
layout folder and ``ECO`` the patch's own folder.

==========================  ==================================================
File                        Content
==========================  ==================================================
``BASE/5_final.odb``        Routed base database (read)
``BASE/final.spef``         Base parasitics, for the slacks before (read)
``eco/NAME.patch``          The patch (read)
``ECO/6_eco.odb``           Patched database
``ECO/final.def``           Patched layout
``ECO/final.v``             Netlist of the patched layout
``ECO/final.spef``          Parasitics of the patched layout
``ECO/final.gds``           GDS of the patched layout
``ECO/eco_patch.rpt``       Spares used, nets created and rerouted, slacks
                            before and after
``ECO/route_drc.rpt``       Markers of the detailed router
==========================  ==================================================

The make targets are given in the table below. ``PATCH`` defaults to the
block's rehearsal patch, and ``BLOCK=sorrel_bpe_b4`` selects the derivative.

===============================  =============================================
Target                           Result
===============================  =============================================
``eco-patch PATCH=eco/X.patch``  The patched layout in ``BUILD/eco/X/``
``eco-check``                    The patch validated against the base, with no
                                 edit
``test-eco-patch``               The rehearsal patch applied again to its own
                                 result, and a patch with unknown names, must
                                 both fail
``eco-picture``                  ``6_eco.png``, the layout with the islands
                                 and the used spares highlighted
``eco-signoff``                  Sign-off of the patched layout into
                                 ``BUILD/eco/signoff_X/``
``eco-rehearsal-patch``          A new rehearsal patch from the base layout
===============================  =============================================

5 Sign-off
==========

Each block has an ECO configuration (``signoff/sorrel_bpe_eco.toml`` and
``signoff/sorrel_bpe_b4_eco.toml``) with the locked limits and the block's
modes, scan, crossing and netlist entries. Its files are those of the patched
layout, and its ``[frozen]`` table starts from the base layout's DEF and keeps
the base layers (every cell and fill cell in its place), the pins, the ports
and the outline. A patch other than the rehearsal is judged with
``-D eco=BUILD/eco/NAME``.

``make eco-signoff`` runs the checks that a metal-only change can move:
frozen, equivalence with the synthesized netlist, parasitics, slack,
electrical, routing, LVS and DRC. ``ECO_CHECKS=`` (empty) runs the whole
sign-off.

6 Rehearsal patches
===================

The rehearsal changes no function. It puts the two spare inverters of one
island in front of one register input of the register file (``u_ahb``), so
that the stage, the frozen check and the equivalence check are exercised on
every new base layout.

The net is chosen by ``make eco-rehearsal-patch`` from the base layout, with
the base parasitics, at both corners. The candidates are the data inputs of
``u_ahb`` registers whose net has one load and no port. Of those with at least
300 ps of setup slack, about ten times what the pair and its detour cost at
SS, the one with the most hold slack is taken, since the pair can only add to
it. The inverters are those of the nearest island whose two inverters are
both free.

The table gives the rehearsal on the first base layouts with spare islands.
Slacks are the worst over the slow and fast corners at the register's data
pin, in ps, before the patch on the base parasitics and after it on the
patched layout's own extraction, as the stage reports them.

=================  ====================================  ======  ========  ============  ===========  ===========  ==========
Block              Register input                        Island  Distance  Setup before  Setup after  Hold before  Hold after
=================  ====================================  ======  ========  ============  ===========  ===========  ==========
``sorrel_bpe``     ``u_ahb.ahb_rdata\[30\]$_DFFE_PP_``    074     10.0 um   502.1         446.2        48.8         67.9
``sorrel_bpe_b4``  ``u_ahb.cfg\[49\]$_SDFF_PP0_``         058     5.9 um    878.6         840.1        46.3         60.7
=================  ====================================  ======  ========  ============  ===========  ===========  ==========

In both blocks the frozen check found no cell added, removed, resized or
moved and four nets routed again (the original net, the two new nets and the
island's low tie net), and the sign-off's worst setup and hold slack in both
modes at every corner equalled those of the base layout.

Each new base layout gets a rehearsal patch of its own, because a patch names
nets of its netlist. The table gives the current patches on the base layouts
r26, b4_8 and g3, in the same terms.

=====================  ====================================  ======  ========  ============  ===========  ===========  ==========
Block                  Register input                        Island  Distance  Setup before  Setup after  Hold before  Hold after
=====================  ====================================  ======  ========  ============  ===========  ===========  ==========
``sorrel_bpe``         ``u_ahb.ahb_rdata\[1\]$_DFFE_PP_``     074     3.5 um    496.4         455.2        55.0         69.7
``sorrel_bpe_b4``      ``u_ahb.ahb_rdata\[11\]$_DFFE_PP_``    058     3.2 um    571.6         531.3        43.3         57.6
``sorrel_bpe_1g25``    ``u_ahb.ahb_rdata\[0\]$_DFFE_PP_``     074     2.5 um    639.9         602.2        55.4         69.0
=====================  ====================================  ======  ========  ============  ===========  ===========  ==========

The patches of release 1.7's layouts r25, b4_7 and g2 are kept in
``eco/release_1_7/``. They apply only to those layouts, which commit
``c15ab26`` rebuilds, and there they are the levels' default patches at
their old paths (``make eco-patch test-eco-patch``, with ``BLOCK`` for the
derivative and the speed grade). No build, sign-off or CI target of later
commits reads that folder.

7 Functional ECOs
=================

A functional ECO has a folder of its own, ``eco/FIX/``, with three source
patches and one spare patch for each block. The source patches are unified
diffs for ``patch -p1`` against the repository's root: ``rtl.patch``,
``model.patch`` and ``bench.patch``. They are applied to a copy, never to
``rtl/``, ``model/`` or ``tb/`` of the release they patch. The spare patches, ``sorrel_bpe.patch`` and
``sorrel_bpe_b4.patch``, have the format of section 2 and are written by hand
from the base netlist (Sorrel-BPE Specification, section 14.4).

The only functional ECO so far, ``beam_group_range``, is that of release 1.6
(Sorrel-BPE Specification, section 15). From release 1.7 on, ``rtl/``,
``model/`` and ``tb/`` hold its three source patches, so nothing is left for
them to patch on this branch, and its folder stays as the record of release
1.6. The make rules that applied it (``fix-source``, ``fix-synth``,
``fix-layout``, ``fix-signoff``, ``fix-checks`` and the rest) and its two
sign-off configurations are those of the release 1.6 commit, which rebuilds
the ECO layouts r24e1 and b4_6e1 with them. A later functional ECO on the
base layers of release 1.7 would bring its own folder and rules back.
