.. ============================================================================
.. layout_r8_scan_order.rst : scan chains stitched by clock gate
.. ============================================================================

==============================================
Run r8: Scan Chains Stitched by Clock Gate
==============================================

1 Finding
=========

Run r7 placed 87,258 cells, of which 12,142 were hold cells. Every hold cell was
traced forward to the pins it finally drives, and every scan link back to the
clock sources of its two flops.

The table counts r7's scan links by the clock relation of their two flops.

============================== ======= =============================== ===========
Link                           Links   With 0 / 1 / 2 / 3 hold cells   Mean length
============================== ======= =============================== ===========
Same leaf buffer               6,191   6,190 / 1 / 0 / 0               1.5 um
Same clock gate, other leaf    1,861   1,490 / 356 / 15 / 0            3.5 um
Different clock gate           6,092   151 / 3,208 / 2,686 / 47        2.3 um
============================== ======= =============================== ===========

The links that change clock gate carry about 8,700 of the 9,100 hold cells on
scan inputs. The cause is the skew between clock gates, which the stitch by
location ignored, and not the hold margin.

2 Fix
=====

The stitch now groups the clk flops by the clock gate that drives them (the
free flops form one group), orders each group in vertical serpentine strips,
and takes the groups from west to east. Chains 0 to 14 take consecutive parts of
928 or 929 flops. A chain changes clock gate only 72 times in 14,208 links.

================================= ============== ==============
Figure                            r7             r8
================================= ============== ==============
Hold cells                        12,142         4,243
Hold cells on scan inputs         9,145          1,017
Placed cells                      87,258         79,463
Design area (um2)                 25,076         24,602
Setup WNS, SS, flow (ps)          +19.7          +28.2
Hold WNS, FF, flow (ps)           +10.3          +10.4
clk insertion at SS (ps)          326.8          319.6
clk skew at SS / FF (ps)          35.9 / 28.5    33.5 / 26.2
Overflow, router DRC              0, 0           0, 0
================================= ============== ==============

3 Open
======

The remaining 1,017 scan hold cells sit on links that change leaf buffer inside
one clock gate, which the stitch cannot see because it runs before the clock
tree. The chain ends now lie up to 212 um from the scan pins, and those paths
meet timing. Functional hold cells on the input-port paths rose from 2,089 to
2,401 for reasons not yet found. The cell count stays above the planned 50,000.
