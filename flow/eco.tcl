# ============================================================================
# eco.tcl : timing repair round on the routed database
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $layout_dir/5_final.odb

set eco_dir $layout_dir/eco
file mkdir $eco_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction is used where it is given, so that the round
# repairs what sign-off saw. Otherwise the routed wires are extracted here.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_wires $eco_dir/before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
repair_routed $eco_dir
check_antennas -report_file $eco_dir/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $eco_dir/6_eco.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_wires $eco_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns

merge_gds $eco_dir/final.def $eco_dir/final.gds
