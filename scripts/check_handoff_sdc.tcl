# ============================================================================
# check_handoff_sdc.tcl : port slacks of the routed block under one SDC
# ============================================================================

source flow/corners.tcl

set corner     $::env(SDC_CHECK_CORNER)
set source     $::env(SDC_CHECK_SOURCE)
set layout_dir $::env(SDC_CHECK_LAYOUT_DIR)
set_thread_count 4

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

read_corner_libraries $corner
read_db   $layout_dir/5_final.odb
read_spef $layout_dir/final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The block's own constraints are read as the flow reads them after the
# clock tree. The hand-off file gets no flag, because it must stand alone.
if {$source eq "block"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_CHECK_SDC)

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc slack_value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    return "untimed"
  }
  return $value
}

set out_file [open $::env(SDC_CHECK_OUT) w]
set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

foreach port [get_ports *] {
  set values [lmap property $properties { slack_value $port $property }]
  puts $out_file "port\t[get_full_name $port]\t[join $values \t]"
}

foreach side {max min} {
  puts $out_file "design\tworst_$side\t[worst_slack -$side]\ttns_$side\t[total_negative_slack -$side]"
}

puts $out_file "end"
close $out_file
