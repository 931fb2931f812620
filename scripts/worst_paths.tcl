# ============================================================================
# worst_paths.tcl : worst path of each path group at one corner
# ============================================================================

# A placed layout's session (flow/placed_paths.tcl) is opened by its caller.
if {![info exists ::session_open]} {
  source scripts/timer_session.tcl
}

# ----------------------------------------------------------------------------
# Objects of the groups
# ----------------------------------------------------------------------------

proc matching {objects patterns} {
  set found {}
  foreach object $objects {
    set name [get_full_name $object]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $object
        break
      }
    }
  }
  return $found
}

proc leaving {objects patterns} {
  set kept {}
  foreach object $objects {
    if {![llength [matching [list $object] $patterns]]} {
      lappend kept $object
    }
  }
  return $kept
}

# Data inputs of sequential cells. Clock pins and the scan pins are left
# out, so a register's scan link never stands for its data path.
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}

set power_accum_patterns {u_core.u_power* u_core.u_accum*}
set crossing_patterns    {u_cfg_cdc*}
set ahb_patterns         {u_ahb*}

set registers   [all_registers -cells]
set clock_gates [get_cells *u_icg]

set srams {}
set flops {}
foreach cell $registers {
  if {[get_property $cell is_memory]} {
    lappend srams $cell
  } else {
    lappend flops $cell
  }
}
set clk_registers [all_registers -cells -clock clk]

set stream_inputs  [get_ports {stream_in_* report_in_*}]
set stream_outputs [get_ports {stream_out_* report_out_*}]
set ahb_inputs     [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs    [get_ports {ahb_*} -filter "direction == output"]

set power_accum_cells [matching [concat $flops $clock_gates] $power_accum_patterns]
set crossing_cells    [matching [concat $flops $clock_gates] $crossing_patterns]
set ahb_registers     [matching $flops $ahb_patterns]
set west_registers    [matching $flops {u_stream_pipe.west_*}]
set east_registers    [matching $flops {u_stream_pipe.east_*}]

# The core starts at every clk flop that no other group claims, and ends
# there too, at the clock gates' enables and at the SRAM inputs.
set claimed     [concat $power_accum_patterns $crossing_patterns]
set core_starts {}
foreach cell [leaving $clk_registers $claimed] {
  if {![get_property $cell is_memory]} {
    lappend core_starts $cell
  }
}
set core_ends   [leaving [concat $clk_registers $clock_gates] $claimed]

foreach {label objects} [list stream_inputs $stream_inputs stream_outputs $stream_outputs srams $srams \
                           power_accum_cells $power_accum_cells crossing_cells $crossing_cells \
                           ahb_registers $ahb_registers west_registers $west_registers \
                           east_registers $east_registers core_starts $core_starts] {
  if {![llength $objects]} {
    error "no objects for $label"
  }
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc any_match {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# One group per path, taken in this order: scan links, crossings, SRAM
# read, power unit and accumulator, AHB-Lite, then the clk groups.
proc group_of {path_end} {
  set start_pin   [get_property $path_end startpoint]
  set end_pin     [get_property $path_end endpoint]
  set start       [point_name $start_pin]
  set end         [point_name $end_pin]
  set start_port  [$start_pin is_top_level_port]
  set end_port    [$end_pin is_top_level_port]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock   [get_name [get_property $path_end endpoint_clock]]

  if {(!$end_port && [get_property $end_pin lib_pin_name] eq "SI")
      || ($start_port && [string match scan_in* $start])
      || ($end_port && [string match scan_out* $end])} {
    return scan
  }
  if {[$path_end is_path_delay] || $start_clock ne $end_clock
      || [any_match [list $start $end] $::crossing_patterns]} {
    return crossings
  }
  if {!$start_port && [get_property [$start_pin instance] is_memory]} {
    return sram_read
  }
  if {[any_match [list $start $end] $::power_accum_patterns]} {
    return power_accum
  }
  if {$start_clock eq "hclk" && [any_match [list $start $end] [concat $::ahb_patterns ahb_* hresetn]]} {
    return ahb
  }
  if {$start_port && [any_match [list $start] {stream_in_* report_in_*}]} {
    return stream_in
  }
  if {$end_port && [any_match [list $end] {stream_out_* report_out_*}]} {
    return east_out
  }
  if {[string match u_stream_pipe.west_* $start] && [string match u_stream_pipe.east_* $end]} {
    return west_east
  }
  if {!$start_port && !$end_port && $start_clock eq "clk"} {
    return core
  }
  return other
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

set queries [dict create]
dict set queries stream_in   [list [list -from $stream_inputs]]
dict set queries east_out    [list [list -to $stream_outputs]]
dict set queries west_east   [list [list -from $west_registers -to [data_pins $east_registers]]]
dict set queries core        [list [list -from $core_starts -to [data_pins $core_ends]]]
dict set queries sram_read   [list [list -from $srams]]
dict set queries power_accum [list [list -from $power_accum_cells] [list -to [data_pins $power_accum_cells]]]
dict set queries ahb         [list [list -from [concat $ahb_registers $ahb_inputs] \
                                          -to [concat [data_pins $ahb_registers] $ahb_outputs]]]
dict set queries crossings   [list [list -from [get_clocks clk] -to [get_clocks hclk]] \
                                   [list -from [get_clocks hclk] -to [get_clocks clk]] \
                                   [list -from [get_ports rst_n]] \
                                   [list -from $crossing_cells] \
                                   [list -to [data_pins $crossing_cells]]]
dict set queries scan        [list [list -to [get_pins -of_objects $flops -filter "lib_pin_name == SI"]] \
                                   [list -from [get_ports scan_in*]] \
                                   [list -to [get_ports scan_out*]]]

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

set path_count 200

proc report_object {pin} {
  if {[$pin is_top_level_port]} {
    return [$pin port]
  }
  return $pin
}

dict for {group group_queries} $queries {
  set worst ""
  set seen 0
  foreach query $group_queries {
    set path_ends [find_timing_paths {*}$query -path_delay $path_delay \
                     -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    incr seen [llength $path_ends]
    foreach path_end $path_ends {
      if {[group_of $path_end] ne $group} continue
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path_end
      }
      break
    }
  }

  if {$worst eq ""} {
    puts $out_file "none\t$group\t$seen"
    continue
  }

  set start_pin [get_property $worst startpoint]
  set end_pin   [get_property $worst endpoint]
  set start     [expr {[$start_pin is_top_level_port] ? [$start_pin port] : [$start_pin instance]}]
  set report    [file join $report_dir $group.rpt]

  # The report is made again from the two ends, which gives the same path
  # because the chosen one is the worst into its endpoint.
  with_output_to_variable text [list report_checks -path_delay $path_delay -from $start \
                                  -to [report_object $end_pin] -format full \
                                  -fields {input_pin slew cap fanout} -digits 2]
  set report_file [open $report w]
  puts -nonewline $report_file $text
  close $report_file

  puts $out_file [join [list path $group [get_property $worst slack] [point_name $start_pin] \
                          [get_full_name $end_pin] [get_name [get_property $worst startpoint_clock]] \
                          [get_name [get_property $worst endpoint_clock]] $report] \t]
}

puts $out_file "end"
close $out_file
