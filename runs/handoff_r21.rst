.. ============================================================================
.. handoff_r21.rst : hand-off views, abutted pair and model check of r21
.. ============================================================================

==================================================
Run r21: Hand-off Views, Abutted Pair, Model Check
==================================================

1 Run
=====

``make handoff`` wrote the hand-off of r21, the final layout, into
``build/handoff``. It writes each timing view in a session of its own, writes
the func and shift constraints once per corner with the port delays resolved,
then runs the constraint check, the model check and the abutted pair, and
copies nothing until all three pass. ``make test-check-handoff-sdc`` and
``make test-check-pair-edges`` then showed both checks failing on their bad
inputs.

2 Stand-alone Constraints
=========================

The constraints of ``constraints/`` take the port budgets' reference from a
helper of the sign-off installation, which picks a register clock pin on the
routed block. That pin differs between SS, TT and FF, so the hand-off holds
one file per mode and corner, written by the timer after the constraints are
read with the tree built. The check times the routed block with each hand-off
file and with ``constraints/`` and compares the setup and hold slack of every
port, rise and fall. The table gives the result.

=====  ======  ======  =====================
Mode   Corner  Slacks  Largest difference
=====  ======  ======  =====================
func   SS      9,862   0.000 ps
func   TT      9,862   0.000 ps
func   FF      9,862   0.000 ps
shift  SS      9,864   0.000 ps
shift  TT      9,864   0.000 ps
shift  FF      9,864   0.000 ps
=====  ======  ======  =====================

The bad input adds a ``source`` line, moves one output budget by 6 ps and
drops one hold check, and the check reported all three. The FF file read at
SS also fails, by up to 12.7 ps on r8.

3 Model Check
=============

The model check times every arc of each corner's Liberty view against the
routed block with its SPEF. The table gives the largest difference.

======  ======  ===================  ==================================
Corner  Arcs    Model less block     Port and arc
======  ======  ===================  ==================================
SS      4,926   +0.51 ps             ``stream_out_iq[16]`` output max
TT      4,926   -0.35 ps             ``scan_out[11]`` output min
FF      4,926   +0.34 ps             ``report_out_slot[3]`` output max
======  ======  ===================  ==================================

4 Abutted Pair
==============

Two copies were placed side by side and timed twice, once with the Liberty
views and once flat with both netlists and SPEF. From the LEF, 1,176 signals
cross the shared edge from west to east and none from east to west, so the
east-to-west direction has no path to time. The table gives the worst path
across the edge.

======  ======  =====  =============  ==========================
Method  Corner  Check  Slack          Through
======  ======  =====  =============  ==========================
Model   SS      setup  +456.26 ps     ``report_out_port[2]``
Model   FF      hold   +76.46 ps      ``stream_out_side[15]``
Flat    SS      setup  +456.78 ps     ``report_out_port[2]``
Flat    FF      hold   +76.38 ps      ``stream_out_side[15]``
======  ======  =====  =============  ==========================

Models and flat agree within 0.90 ps for setup and 0.32 ps for hold. The flat
setup path runs from ``u_merge.report_out_port[2]`` of the west copy through
an inverter and the output buffer, across the edge, into the delay cell that
serves as the east copy's port buffer::

   2.46   41.04   76.22  370.67 v u_west/u_merge.report_out_port[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   3.33   33.56   64.81  506.59 ^ u_west/output9947/Y (BUFx2_ASAP7_75t_R)
   1.40   48.63   96.93  604.53 ^ u_east/input8719/Y (HB4xp67_ASAP7_75t_R)

The full paths are in ``sorrel_bpe_pair_paths.rpt`` of the hand-off.

5 Not Covered
=============

The constraint check compares the worst slack of each port, so a change on a
path through a port that is not its worst would not show. Both sessions time
the routed database, and the hand-off netlist and SPEF are tied to it only by
their checksums in the MANIFEST. The hand-off constraints name internal clock
pins as references, so they need the netlist and cannot be read against the
Liberty views alone. The SRAM timing in every view rests on its typical-only
model.
