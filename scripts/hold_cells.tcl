# ============================================================================
# hold_cells.tcl : hold paths and clock arrivals at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set out_file [open $::env(HOLD_CELLS_OUT) w]

foreach lef $::env(HOLD_CELLS_LEFS) {
  read_lef $lef
}

# The cell libraries come first, because the first library read sets the
# time unit and the SRAM model is written in ns.
foreach lib $::env(HOLD_CELLS_LIBS) {
  read_liberty $lib
}

read_def $::env(HOLD_CELLS_DEF)

set spef_file [open $::env(HOLD_CELLS_SPEF)]
set spef_head [read $spef_file 4096]
close $spef_file
if {[regexp -line {^\*DIVIDER\s+(\S)} $spef_head match divider] && $divider ne "/"} {
  error "parasitics use the divider $divider, which this script does not take"
}
read_spef $::env(HOLD_CELLS_SPEF)

# An output that drives nothing, such as a spare's, has no wire to extract,
# so only drivers with a load count.
source [file join [file dirname [info script]] parasitics.tcl]
set missing [unannotated_loaded_drivers]
puts $out_file "annotation\t[llength $missing]\t0"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(HOLD_CELLS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The layout flow frees these ports after reading the functional constraints,
# so that the shift paths get hold repair too. Timing them the same way shows
# every path that the repair saw.
foreach port $::env(HOLD_CELLS_FREE) {
  unset_case_analysis [get_ports $port]
}

# ----------------------------------------------------------------------------
# Mean arrival and reference pin
# ----------------------------------------------------------------------------

set clock_name $::env(HOLD_CELLS_CLOCK)
set reference [lindex [at_mean_arrival $clock_name] end]
if {[llength [get_pins -quiet $reference]] != 1} {
  error "at_mean_arrival gave no reference pin for $clock_name"
}
puts $out_file [format "mean\t%s\t%.3f" $clock_name [mean_clock_arrival $clock_name]]
puts $out_file [format "reference\t%s\t%.3f\t%.3f" [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  puts $out_file "clock_pin\t[get_full_name $pin]\t$early\t$late"
}

# ----------------------------------------------------------------------------
# Hold paths to each endpoint
# ----------------------------------------------------------------------------

set path_count $::env(HOLD_CELLS_PATHS)
set endpoint_file [open $::env(HOLD_CELLS_ENDPOINTS)]
set endpoint_names [split [string trim [read $endpoint_file]] "\n"]
close $endpoint_file

foreach name $endpoint_names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts $out_file "unknown\t$name"
    continue
  }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count $path_count \
    -endpoint_path_count $path_count -unique_paths_to_endpoint]
  if {![llength $ends]} {
    puts $out_file "untimed\t$name"
    continue
  }
  foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
      lappend points "[get_full_name [get_property $point pin]]=[get_property $point arrival]"
    }
    puts $out_file [join [list path $name [get_full_name [get_property $end startpoint]] \
      [get_property $end slack] [get_property $end arrival] [get_property $end required] \
      [join $points " "]] "\t"]
  }
}

puts $out_file "done"
close $out_file
