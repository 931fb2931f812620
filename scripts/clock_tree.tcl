# ============================================================================
# clock_tree.tcl : clock arrivals and slews of one corner and mode
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set out_file [open $::env(CLOCK_TREE_OUT) w]

foreach lef $::env(CLOCK_TREE_LEFS) {
  read_lef $lef
}

# The standard cell libraries come first, because the first library read
# sets the time unit and the SRAM model is written in ns.
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(CLOCK_TREE_DEF)]} {
  read_def $::env(CLOCK_TREE_DEF)
} else {
  read_verilog $::env(CLOCK_TREE_VERILOG)
  link_design $::env(CLOCK_TREE_TOP)
}

# A SPEF whose hierarchy divider is not the timer's own is read with that
# divider, or not at all.
if {[info exists ::env(CLOCK_TREE_SPEF)]} {
  set spef_file [open $::env(CLOCK_TREE_SPEF)]
  set spef_head [read $spef_file 4096]
  close $spef_file
  if {[regexp -line {^\*DIVIDER\s+(\S)} $spef_head match divider] && $divider ne "/"} {
    if {[info commands ::sta::set_path_divider] eq ""} {
      error "parasitics use the divider $divider, which this timer cannot take"
    }
    sta::set_path_divider $divider
  }
  read_spef $::env(CLOCK_TREE_SPEF)

  # An output that drives nothing has no wire to extract, so only drivers
  # with a load count.
  source [file join [file dirname [info script]] parasitics.tcl]
  set missing [unannotated_loaded_drivers]
  puts $out_file "annotation\t[llength $missing]\t0"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clock-path slew limits are caught on their way into the timer, so the
# limit is taken exactly as the constraints state it, units and objects too.
# A later command for the same clock and edge replaces an earlier one, as in
# the timer.
namespace eval ::clock_tree {
  variable slew_limits {}
}

rename set_max_transition ::clock_tree::set_max_transition

proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set edges {}
    foreach edge {rise fall} {
      if {"-$edge" in $args} {
        lappend edges $edge
      }
    }
    if {![llength $edges]} {
      set edges {rise fall}
    }
    set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    foreach object [lindex $args end] {
      if {[catch {get_name $object} name]} {
        set names [lmap clock [get_clocks $object] {get_name $clock}]
      } else {
        set names [list $name]
      }
      foreach name $names {
        foreach edge $edges {
          lappend ::clock_tree::slew_limits $name $edge $value
        }
      }
    }
  }
  uplevel 1 [list ::clock_tree::set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_TREE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Placement estimate, for databases before routing
if {[info exists ::env(CLOCK_TREE_SET_RC)]} {
  source $::env(CLOCK_TREE_SET_RC)
  estimate_parasitics -placement
}

foreach {clock edge value} $::clock_tree::slew_limits {
  puts $out_file "limit\t$clock\t$edge\t$value"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Late arrival of a rising pin edge caused by the rising edge of the clock,
# or an empty string where that edge does not arrive.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[^:\]+:(\\S+)" $text match late] && $late ne "---"} {
    return $late
  }
  return ""
}

proc load_pins {net} {
  get_pins -of_objects $net -filter "direction == input"
}

# Late slew of both edges, tab separated
proc pin_slews {pin} {
  return "[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 0
}

set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Tree walk per clock
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set source_port [get_ports $source_name]
    set source_arrival [rise_arrival $source_port $clock_name]
    puts $out_file "clock\t$clock_name\t$source_name\t$source_arrival"
    puts $out_file "tree\t$clock_name\t$source_name\tport\t[pin_slews $source_port]"

    # The timer gives no net of a top port, so the database does.
    set source_net [[[ord::get_db_block] findBTerm $source_name] getNet]
    set visited [dict create]
    set frontier [list [get_nets [$source_net getName]]]

    while {[llength $frontier]} {
      set next_frontier {}

      foreach net $frontier {
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] eq "output"} {
            puts $out_file "leaf\t$clock_name\t[get_full_name $port]\tport"
          }
        }

        foreach pin [load_pins $net] {
          set pin_name [get_full_name $pin]
          if {[dict exists $visited $pin_name]} continue
          dict set visited $pin_name 1

          set cell [get_cells -of_objects $pin]
          set cell_name [get_full_name $cell]
          set master [get_property $cell ref_name]
          set slew [pin_slews $pin]

          if {[dict exists $register_clock_pins $pin_name]} {
            dict set register_clock_pins $pin_name 1
          }

          # Sinks
          if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set kind macro
          } elseif {[dict exists $register_clock_pins $pin_name]} {
            set kind register
          } elseif {[dict exists $register_cells $cell_name]} {
            puts $out_file "leaf\t$clock_name\t$pin_name\tdata"
            continue
          } else {
            set kind ""
          }

          if {$kind ne ""} {
            set arrival [rise_arrival $pin $clock_name]
            puts $out_file "sink\t$clock_name\t$kind\t$pin_name\t$master\t$arrival\t$slew"
            continue
          }

          # Buffers, inverters, gates and muxes of the tree
          puts $out_file "tree\t$clock_name\t$pin_name\t$master\t$slew"
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
          if {![llength $outputs]} {
            puts $out_file "leaf\t$clock_name\t$pin_name\tdead"
          }
          foreach output $outputs {
            puts $out_file "tree\t$clock_name\t[get_full_name $output]\t$master\t[pin_slews $output]"
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} {
              lappend next_frontier $output_net
            }
          }
        }
      }

      set frontier $next_frontier
    }
  }
}

# ----------------------------------------------------------------------------
# Registers that no clock reaches
# ----------------------------------------------------------------------------

dict for {pin_name reached} $register_clock_pins {
  if {!$reached} {
    puts $out_file "unclocked\t$pin_name"
  }
}

# ----------------------------------------------------------------------------
# Timer's own slew check
# ----------------------------------------------------------------------------

# The pins that the timer itself finds over a slew limit are listed with
# whether a clock reaches them, so the walk above can be held to them.
with_output_to_variable slew_report [list report_check_types -max_slew -violators]
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line match name limit slew slack]} {
    error "cannot read the slew check line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "the slew check names an unknown pin $name"
  }
  set clocked [expr {[llength [get_property $pin clocks]] > 0}]
  puts $out_file "flagged\t$name\t$clocked\t$limit\t$slew"
}

puts $out_file "done"
close $out_file
