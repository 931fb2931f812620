# ============================================================================
# pnr_hooks.tcl : laypnr options beyond OpenROAD's commands
# ============================================================================

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Ends that meet the hold margin get no padding. Without this, the routed
# round of r8 found 12 ends under the margin and added 1,061 cells.
set hold_extra_options {-hold_missed_only}
