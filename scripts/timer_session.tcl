# ============================================================================
# timer_session.tcl : one corner's netlist, parasitics and constraints
# ============================================================================

source flow/corners.tcl
source scripts/parasitics.tcl

set corner     $::env(SESSION_CORNER)
set path_delay $::env(SESSION_DELAY)
set report_dir $::env(SESSION_REPORTS)
set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_corner_libraries $corner
read_verilog $::env(SESSION_NETLIST)
link_design  $::env(SESSION_TOP)

set out_file [open $::env(SESSION_OUT) w]

read_spef $::env(SESSION_SPEF)
foreach driver [unannotated_loaded_drivers] {
  puts $out_file "unannotated\t$driver"
}

set ::clock_tree_built 1
foreach sdc $::env(SESSION_SDC) {
  read_sdc $sdc
}
