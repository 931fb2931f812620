# ============================================================================
# check_models.tcl : port timing of the flat block or its model
# ============================================================================

source flow/corners.tcl
source scripts/parasitics.tcl

set corner $::env(MODEL_CHECK_CORNER)
set source $::env(MODEL_CHECK_SOURCE)
set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_corner_libraries $corner
if {$source eq "model"} {
  read_liberty $::env(MODEL_CHECK_LIB)
}
read_verilog $::env(MODEL_CHECK_NETLIST)
link_design  $::env(MODEL_CHECK_TOP)

set out_file [open $::env(MODEL_CHECK_OUT) w]

if {$source eq "flat"} {
  read_spef $::env(MODEL_CHECK_SPEF)
  foreach driver [unannotated_loaded_drivers] {
    puts $out_file "unannotated\t$driver"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both sources are timed alike: clocks propagated from their ports, no port
# drivers, no uncertainty, and the functional mode's loads. The clk period is
# the level's, from its design description.
source constraints/period.tcl

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_load 4.0  [get_ports {stream_out_* report_out_*}]
set_load 10.0 [get_ports {ahb_rdata* ahb_readyout ahb_resp scan_out*}]

# The derates of the functional constraints apply to both. The model's
# setup and hold arcs already hold the block's derates and are checks, which
# a cell derate leaves alone. Its clock to output arcs are written without
# them and are derated here as at the level above.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Ports by clock, as in the functional constraints, where the last scan
# chain holds the hclk registers. The clocks, the case analysis ports and
# rst_n, which is asynchronous and bounded by a maximum delay that no Liberty
# arc can hold, are left out.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
if {$last_chain < 0} {
  error "the block has no scan_in port"
}
set hclk_ports [list hresetn "scan_in\[$last_chain\]" "scan_out\[$last_chain\]"]
set skipped    {clk hclk rst_n scan_en scan_mode}
set periods    [dict create clk $clk_period hclk 2500.0]

set checked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  set clock [expr {[string match ahb_* $name] || $name in $hclk_ports ? "hclk" : "clk"}]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock $port
  } else {
    set_output_delay 0.0 -clock $clock $port
  }
  lappend checked [list $port $name $direction $clock]
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# With zero port delays, an input needs (period - setup slack) before the
# edge and (- hold slack) after it, and an output is valid between its
# hold slack and (period - setup slack) after the edge.
proc slack_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    return ""
  }
  return $value
}

foreach item $checked {
  lassign $item port name direction clock
  set period [dict get $periods $clock]
  set setup_slack [slack_value $port slack_max]
  set hold_slack  [slack_value $port slack_min]
  if {$direction eq "input"} {
    set late  [expr {$setup_slack eq "" ? "untimed" : $period - $setup_slack}]
    set early [expr {$hold_slack  eq "" ? "untimed" : -$hold_slack}]
    puts $out_file "$name\tsetup\t$clock\t$late"
    puts $out_file "$name\thold\t$clock\t$early"
  } else {
    set late  [expr {$setup_slack eq "" ? "untimed" : $period - $setup_slack}]
    set early [expr {$hold_slack  eq "" ? "untimed" : $hold_slack}]
    puts $out_file "$name\toutput_max\t$clock\t$late"
    puts $out_file "$name\toutput_min\t$clock\t$early"
  }
}

dict for {clock period} $periods {
  puts $out_file "period\t$clock\t$period"
}
puts $out_file "end"
close $out_file
