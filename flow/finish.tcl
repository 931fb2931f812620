# ============================================================================
# finish.tcl : routed repair, fill, final views, GDS merge
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $layout_dir/4_route.odb

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The routed wires are extracted and timing is repaired on them, since hold
# read 5 to 6 ps worse extracted than on the global routes. The round's own
# cells on the SRAM write data, nets that run past all nine SRAMs, lost 5 to
# 8 ps when those nets were routed again (r16 and r18), so a second round
# on the new extraction mends what the first one lost.
foreach round {1 2} {
  extract_wires $layout_dir/5_repair_$round.spef
  report_worst_slack -max
  report_worst_slack -min
  repair_routed $layout_dir
}
check_antennas -report_file $layout_dir/5_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, with decap where it fits, so each n-well reaches a tap.
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db      $layout_dir/5_final.odb
write_def     $layout_dir/final.def
write_verilog $layout_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_wires $layout_dir/final.spef

report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

merge_gds $layout_dir/final.def $layout_dir/final.gds
