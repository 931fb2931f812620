# ============================================================================
# sorrel_bpe_1g25.tcl : layout settings of the 1.25 GHz speed grade
# ============================================================================

# The speed grade is a drop-in for sorrel_bpe: the same outline, SRAM row,
# pin script, regions and grid, so it keeps every setting of flow/settings.tcl
# that places them. Its top module is sorrel_bpe, built with the design
# define of its pipeline (design_1g25.json), and its constraints take the
# 800 ps period from that description. It changes no setting of
# flow/settings.tcl: placement density, repair, sizing and the clock tree's
# aims are those of sorrel_bpe, and the layout differs only through the
# netlist and the period. The lines below name the design and pin the thread
# count at the values that flow/settings.tcl gives.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name    sorrel_bpe
set thread_count   4
