# ============================================================================
# eco_paths.tcl : slack of the paths that a functional ECO joins
# ============================================================================

source scripts/timer_session.tcl

# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

# Each group is a name, the start points and the end pins. Registers are found
# by the names that synthesis gives them, and the new register by the spare
# that the patch takes (ECO_FLOP, empty on the base layout).
proc register_pins {pattern pin} {
  return [get_pins -quiet "${pattern}/$pin"]
}

set response [concat [register_pins {u_ahb.apply_phase$*} D] \
                     [register_pins {u_ahb.ahb_readyout$*} D] \
                     [register_pins {u_ahb.ahb_resp$*} D]]
set read_bit [register_pins {u_ahb.ahb_rdata[3]$*} D]
set data_in  [get_ports {ahb_wdata[*]}]

set groups [list \
  [list "ahb_wdata to response registers" $data_in $response] \
  [list "ahb_wdata\[3\] to response registers" [get_ports {ahb_wdata[3]}] $response] \
  [list "read data bit 3" {} $read_bit]]

set flop $::env(ECO_FLOP)
if {$flop ne ""} {
  lappend groups [list "new register D" {} [get_pins $flop/D]]
  lappend groups [list "new register scan input" {} [get_pins $flop/SI]]
  set next_si [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $flop/QN]] -filter "direction == input"]
  foreach pin $next_si {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend groups [list "scan input behind the new register" {} $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach group $groups {
  lassign $group name from to
  if {![llength $to]} {
    error "no end pin for group '$name'"
  }
  set query [list find_timing_paths -to $to -path_delay $path_delay -group_path_count 1]
  if {[llength $from]} {
    lappend query -from $from
  }
  set path_ends [{*}$query]
  if {![llength $path_ends]} {
    puts $out_file "none\t$name"
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [expr {[$path_end slack] / 1e-12}]

  set report_query [list report_checks -to $to -path_delay $path_delay -format full_clock_expanded \
                      -fields {slew cap input_pins fanout} -digits 1]
  if {[llength $from]} {
    lappend report_query -from $from
  }
  with_output_to_variable text $report_query
  if {![regexp {Startpoint: (\S+)} $text match start] || ![regexp {Endpoint: (\S+)} $text match end]} {
    error "cannot read the path report of group '$name'"
  }
  puts $out_file [format "path\t%s\t%.1f\t%s\t%s" $name $slack $start $end]
  set report [open [file join $report_dir "[string map {{ } _ \[ {} \] {}} $name].rpt"] w]
  puts $report $text
  close $report
}
puts $out_file "end"
close $out_file
