# ============================================================================
# eco_patch.tcl : metal-only patch on spare cells of a routed layout
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1

set patch_file $::env(ECO_PATCH)
set eco_dir    $::env(ECO_DIR)
set base_odb   $::env(ECO_BASE)
set base_spef  [file join [file dirname $base_odb] final.spef]
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]
file mkdir $eco_dir

open_stage $base_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

# Each statement keeps its line number for the messages. Names are taken
# as written, with the escapes of the DEF (u_ahb.cfg\[3\]).
set statements {}
set patch_channel [open $patch_file r]
set line_number 0
while {[gets $patch_channel line] >= 0} {
  incr line_number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words]} {
    lappend statements [list $line_number {*}$words]
  }
}
close $patch_channel

set faults {}
proc fault {line_number text} {
  global faults patch_file
  lappend faults "$patch_file:$line_number: $text"
}

proc split_pin {reference} {
  set slash [string last / $reference]
  if {$slash <= 0} {
    return {}
  }
  return [list [string range $reference 0 [expr {$slash - 1}]] [string range $reference [expr {$slash + 1}] end]]
}

# ----------------------------------------------------------------------------
# Validation
# ----------------------------------------------------------------------------

# A spare is named PREFIX<island>_<cell> and is free only while every input
# sits on a tie net of its own island and every output is open, so a spare
# that an earlier patch took can never be taken again.
proc spare_island {name} {
  global spare_prefix
  if {[string match ${spare_prefix}* $name] &&
      [regexp {^([0-9]{3})_[a-z0-9]+$} [string range $name [string length $spare_prefix] end] -> island]} {
    return $island
  }
  return {}
}

proc island_ties {island} {
  global spare_prefix
  return [list ${spare_prefix}${island}_lo ${spare_prefix}${island}_hi]
}

proc spare_in_use {inst island} {
  set ties [island_ties $island]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return "output [[$iterm getMTerm] getName] is on [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
      return "input [[$iterm getMTerm] getName] is not on a tie net of island $island"
    }
  }
  return {}
}

set new_nets    {}
set connections {}
set moves       {}
set extra_nets  {}
set spares      [dict create]
set busy_spares {}
set named_pins  [dict create]

proc known_net {name} {
  global block new_nets
  return [expr {$name in $new_nets || [$block findNet $name] ne "NULL"}]
}

foreach statement $statements {
  set words [lassign $statement line_number keyword]
  switch -- $keyword {
    net {
      if {[llength $words] != 1} {
        fault $line_number "net takes one name"
        continue
      }
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        fault $line_number "net $name exists already"
        continue
      }
      lappend new_nets $name
    }
    connect {
      if {[llength $words] != 2} {
        fault $line_number "connect takes a spare pin and a net"
        continue
      }
      lassign $words reference net_name
      if {[split_pin $reference] eq {}} {
        fault $line_number "$reference is not a pin (INSTANCE/PIN)"
        continue
      }
      lassign [split_pin $reference] inst_name pin_name
      set island [spare_island $inst_name]
      set inst   [$block findInst $inst_name]
      if {$island eq {}} {
        fault $line_number "$inst_name is not a spare (prefix $spare_prefix and an island number)"
        continue
      }
      if {$inst eq "NULL"} {
        fault $line_number "spare $inst_name does not exist"
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        fault $line_number "$inst_name has no signal pin $pin_name"
        continue
      }
      if {[dict exists $named_pins $reference]} {
        fault $line_number "$reference is named twice"
        continue
      }
      dict set named_pins $reference $line_number
      if {$inst_name in $busy_spares} {
        continue
      }
      if {![dict exists $spares $inst_name]} {
        set use [spare_in_use $inst $island]
        if {$use ne {}} {
          fault $line_number "spare $inst_name is in use: $use"
          lappend busy_spares $inst_name
          continue
        }
        dict set spares $inst_name $island
      }
      if {![known_net $net_name]} {
        fault $line_number "net $net_name neither exists nor is declared"
        continue
      }
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        fault $line_number "$net_name is a supply net"
        continue
      }
      if {[string match ${spare_prefix}* $net_name] && $net_name ni [island_ties $island]} {
        fault $line_number "$net_name is no tie net of island $island"
        continue
      }
      lappend connections [list $inst_name $pin_name $net_name]
    }
    move {
      if {[llength $words] != 3} {
        fault $line_number "move takes a load pin, its net and the new net"
        continue
      }
      lassign $words reference from_name to_name
      if {[split_pin $reference] eq {}} {
        fault $line_number "$reference is not a pin (INSTANCE/PIN)"
        continue
      }
      lassign [split_pin $reference] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fault $line_number "instance $inst_name does not exist"
        continue
      }
      if {[spare_island $inst_name] ne {}} {
        fault $line_number "$inst_name is a spare: use connect"
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        fault $line_number "$inst_name has no input pin $pin_name"
        continue
      }
      if {[dict exists $named_pins $reference]} {
        fault $line_number "$reference is named twice"
        continue
      }
      dict set named_pins $reference $line_number
      set net [$iterm getNet]
      if {$net eq "NULL" || $net ne [$block findNet $from_name]} {
        fault $line_number "$reference is not on $from_name"
        continue
      }
      if {![known_net $to_name]} {
        fault $line_number "net $to_name neither exists nor is declared"
        continue
      }
      lappend moves [list $inst_name $pin_name $from_name $to_name]
    }
    reroute {
      foreach name $words {
        if {[$block findNet $name] eq "NULL"} {
          fault $line_number "net $name does not exist"
        } else {
          lappend extra_nets $name
        }
      }
    }
    default {
      fault $line_number "unknown statement $keyword"
    }
  }
}

if {![llength $connections] && ![llength $faults]} {
  lappend faults "$patch_file: the patch connects no spare"
}

if {[llength $faults]} {
  puts [join $faults \n]
  error "eco_patch: [llength $faults] faults in $patch_file, nothing changed"
}
puts "eco_patch: $patch_file is valid: [dict size $spares] spares, [llength $new_nets] new nets, [llength $moves] moved pins"
if {$check_only} {
  exit
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $base_spef
}
read_constraints

set report [open $eco_dir/eco_patch.rpt w]
puts $report "patch      $patch_file"
puts $report "base       $base_odb"

# Worst setup and hold slack through each pin that the patch names, in ps.
# The timer takes the names with the escapes of the database.
proc pin_slacks {stage} {
  global block named_pins report
  foreach reference [lsort [dict keys $named_pins]] {
    lassign [split_pin $reference] inst_name pin_name
    set name [[$block findInst $inst_name] getName]/$pin_name
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco_patch: the timer finds no pin $name"
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $report [format "%-7s %-48s setup %10s  hold %10s" $stage $reference \
      [slack_text $setup] [slack_text $hold]]
  }
}

# A pin on a tie net has no path, and the timer gives it an infinite slack.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "none"
  }
  return [format %.1f $value]
}

proc design_slacks {stage} {
  global report
  puts $report [format "%-7s worst setup %s  worst hold %s  tns %s (ps)" $stage \
    [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1]]
}

report_worst_slack -max
report_worst_slack -min
report_tns
design_slacks before
pin_slacks before

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Dont-touch is cleared on the used spares, which are logic from now on, and
# on their tie nets for the edit only, because odb refuses to reconnect a
# dont-touch instance or net.
set touched [dict create]
set held_ties {}
dict for {inst_name island} $spares {
  [$block findInst $inst_name] setDoNotTouch 0
  foreach tie_name [island_ties $island] {
    set tie [$block findNet $tie_name]
    if {$tie ne "NULL" && [$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      lappend held_ties $tie
    }
  }
}

foreach name $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name created
}

foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] rerouted
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  if {![dict exists $touched $net_name]} {
    dict set touched $net_name rerouted
  }
}

foreach move $moves {
  lassign $move inst_name pin_name from_name to_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [$block findNet $to_name]
  dict set touched $from_name rerouted
  if {![dict exists $touched $to_name]} {
    dict set touched $to_name rerouted
  }
}

foreach name $extra_nets {
  if {![dict exists $touched $name]} {
    dict set touched $name neighbour
  }
}

foreach tie $held_ties {
  $tie setDoNotTouch 1
}

# Every touched net keeps exactly one driver, and a new net at least one
# load, before any wire is taken away.
foreach name [dict keys $touched] {
  set net     [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr drivers -1
      incr loads
    }
  }
  if {$drivers != 1} {
    error "eco_patch: net $name has $drivers drivers after the patch"
  }
  if {$loads == 0 && [dict get $touched $name] eq "created"} {
    error "eco_patch: new net $name has no load"
  }
}

# The wires of every touched net go, the old ones still reaching the pins
# that left them, and both kinds are routed again.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router may still leave a pin without access on a net that was not
# touched (DRT-1231): name that net in the patch with reroute and run again.
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_iterations \
  -or_seed              $route_seed \
  -output_drc           $eco_dir/route_drc.rpt \
  -verbose 1

set markers 0
set drc_channel [open $eco_dir/route_drc.rpt r]
while {[gets $drc_channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc_channel
if {$markers} {
  error "eco_patch: detailed routing left $markers violations, see $eco_dir/route_drc.rpt"
}
check_antennas -report_file $eco_dir/antenna.rpt
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db      $eco_dir/6_eco.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_wires $eco_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
design_slacks after

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

pin_slacks after
puts $report "spares     [lsort [dict keys $spares]]"
puts $report "new nets   [lsort $new_nets]"
puts $report "rerouted   [lsort [dict keys $touched]]"
puts $report "moved pins [llength $moves]"
close $report

merge_gds $eco_dir/final.def $eco_dir/final.gds
