# ============================================================================
# route.tcl : global route, repair, antenna check, detailed route
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $layout_dir/3_cts.odb

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Global routing stops here on any overflow and leaves the congestion report,
# so detailed routing never starts on a congested placement.
global_route -congestion_report_file $layout_dir/4_congestion.rpt

# The port budgets' reference is picked again on the routed estimate.
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min
foreach {edge ports} {-from {stream_in_* report_in_*} -to {stream_out_* report_out_*}} {
  report_checks -path_delay max -scenes slow $edge [get_ports $ports]
  report_checks -path_delay min -scenes fast $edge [get_ports $ports]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $layout_dir/4_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_iterations \
  -or_seed              $route_seed \
  -output_drc           $layout_dir/4_route_drc.rpt \
  -verbose 1

check_antennas -report_file $layout_dir/4_antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $layout_dir/4_route.odb
write_def $layout_dir/4_route.def
