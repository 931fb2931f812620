# ============================================================================
# gate_enables.tcl : worst enable path of each clock gate
# ============================================================================

source scripts/timer_session.tcl

# ----------------------------------------------------------------------------
# Enable path of each gate
# ----------------------------------------------------------------------------

# Gates are found by master, not by instance name, so that a gate outside
# the wrapper is checked as well.
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $clock_gates]} {
  error "no clock gate in the design"
}

proc pin_of {cell name} {
  set pattern [string map {[ \\[ ] \\]} "[get_full_name $cell]/$name"]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    error "[get_full_name $cell] has no single $name pin"
  }
  return $pin
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

foreach gate $clock_gates {
  set name   [get_full_name $gate]
  set master [get_property $gate ref_name]
  set enable [pin_of $gate ENA]
  set scan   [sta::pin_sim_logic_value [pin_of $gate SE]]

  # An enable can be reached both from clk and through a crossing under
  # set_max_delay, each in its own path group. The worst of all is reported,
  # and the worst check against the gate's clock is given beside it.
  set path_ends [find_timing_paths -to $enable -path_delay $path_delay \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    puts $out_file [join [list untimed $name $master $scan [sta::pin_sim_logic_value $enable]] \t]
    continue
  }

  set worst [lindex $path_ends 0]
  if {[$worst is_check]} {
    set kind check
  } elseif {[$worst is_path_delay]} {
    set kind path_delay
  } else {
    set kind other
  }

  set check_role  none
  set check_slack none
  foreach path_end $path_ends {
    if {[$path_end is_check]} {
      set check_role  [$path_end check_role]
      set check_slack [get_property $path_end slack]
      break
    }
  }

  set report [file join $report_dir "[regsub -all {[^A-Za-z0-9_.]} $name _].rpt"]
  with_output_to_variable text [list report_checks -to $enable -path_delay $path_delay \
                                  -format full -fields {input_pin slew cap fanout} -digits 2]
  set report_file [open $report w]
  puts -nonewline $report_file $text
  close $report_file

  puts $out_file [join [list timed $name $master $scan [get_property $worst slack] \
                          [point_name [get_property $worst startpoint]] \
                          [get_name [get_property $worst startpoint_clock]] \
                          [get_name [get_property $worst endpoint_clock]] $kind $check_role $check_slack \
                          $report] \t]
}

puts $out_file "end"
close $out_file
