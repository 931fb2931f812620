.. ============================================================================
.. layout_r2_r3_scan_hold.rst : hold repair on the scan links
.. ============================================================================

======================================
Runs r2 and r3: Hold on the Scan Links
======================================

1 Finding
=========

Run r2 met timing but placed 89,547 cells for 65,851 synthesized. Of the
additions, 14,187 were hold buffers. About 6,600 of the scan links join one
flop's output straight to the next flop's scan input, and at FF, with the 5%
derate, 8 ps of uncertainty and a 15 ps margin, each such link needs one or two
buffer stages.

2 Fix
=====

Hold repair may now use the kit's HB delay cells, which are barred everywhere
else, and the hold margin is 10 ps. A trial at CTS gave 6,074 hold cells
against 11,207. Run r3 also added one repair round on the extracted routed
wires before fill, which added 2,596 hold cells and raised the hold slack.

================= ========= =========
Figure            r2        r3
================= ========= =========
Setup WNS (ps)    +21.0     +24.0
Hold WNS (ps)     +9.1      +10.3
Placed cells      89,547    87,649
Hold cells        14,187    12,409
================= ========= =========

3 Open
======

At sign-off on r3, five HB1 delay cells in front of the write data shared by two
SRAMs were over the 320 ps slew limit. From r4 on, the design repair follows
every hold repair with the delay cells barred again, and electrical passed on
r7. The cell count is still far above the planned 50,000.
