# ============================================================================
# check_pair.tcl : edge slack of two abutted blocks at one corner
# ============================================================================

source flow/corners.tcl
source scripts/parasitics.tcl

set method $::env(PAIR_METHOD)
set corner $::env(PAIR_CORNER)
set check  $::env(PAIR_CHECK)
set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_corner_libraries $corner
if {$method eq "model"} {
  read_liberty $::env(PAIR_MODEL)
} else {
  read_verilog $::env(PAIR_NETLIST)
}
read_verilog $::env(PAIR_TOP)
link_design  $::env(PAIR_TOP_MODULE)

set out_file [open $::env(PAIR_OUT) w]

# Each instance takes the block's own parasitics. The top's nets join them
# at the abutted pins, so that a driver in one instance sees the port wire
# of the other as part of its load.
if {$method eq "flat"} {
  read_spef -path u_west $::env(PAIR_SPEF)
  read_spef -path u_east $::env(PAIR_SPEF)
  read_spef $::env(PAIR_TOP_SPEF)
  foreach driver [unannotated_loaded_drivers] {
    puts $out_file "unannotated\t$driver"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clk period is the level's, from its design description.
source constraints/period.tcl

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Edge slack
# ----------------------------------------------------------------------------

set path_delay [dict get {setup max hold min} $check]
set edge_pins  [get_pins {u_west/stream_out_* u_west/report_out_*}]
if {[llength $edge_pins] == 0} {
  error "the west instance has no edge pins"
}

foreach pin $edge_pins {
  set name [string range [get_full_name $pin] [string length u_west/] end]
  set worst ""
  foreach path_end [find_timing_paths -through $pin -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out_file "edge\t$name\t[expr {$worst eq "" ? "untimed" : $worst}]"
}

puts $out_file "period\tclk\t$clk_period\t$stream_budget"
puts $out_file "end"
close $out_file

# ----------------------------------------------------------------------------
# Worst path across the edge
# ----------------------------------------------------------------------------

report_checks -through $edge_pins -path_delay $path_delay -group_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance input_pin} -digits 2 \
  > $::env(PAIR_PATH_REPORT)
