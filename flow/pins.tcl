# ============================================================================
# pins.tcl : edge pins by lane, east twins, north control pins
# ============================================================================

# Sourced by floorplan.tcl after the SRAM row is placed.

set die        [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Lane l selects beam BEAMS * g + l for beam group g, so the beams that can
# feed a lane share one pin group beside it.
set beams [expr {[llength [get_ports {stream_in_iq[*]}]] / 32}]
set lane_groups {}
for {set lane 0} {$lane < $beams_per_instance} {incr lane} {
  set bits {}
  for {set beam $lane} {$beam < $beams} {incr beam $beams_per_instance} {
    lappend bits {*}[bus_bits stream_in_iq [expr {32 * $beam}] 32]
  }
  lappend lane_groups $bits
}

set report_group [concat \
  [port_bits report_in_valid] \
  [port_bits report_in_port*] \
  [port_bits report_in_slot*] \
  [port_bits report_in_list*]]
set side_group [port_bits stream_in_side*]

# North to south: report word, the first half of the lanes, sideband at
# mid-height, the second half of the lanes.
set half [expr {$beams_per_instance / 2}]
set west_groups [concat \
  [list $report_group] \
  [lrange $lane_groups 0 [expr {$half - 1}]] \
  [list $side_group] \
  [lrange $lane_groups $half end]]

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# Each slot holds one pin on each side layer. Slots stand on a common multiple
# of both track pitches, so every pin is on a track of its own layer.
lassign $side_pin_layers low_layer high_layer
set low_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer $low_layer]] getGridY]
set high_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $high_layer]] getGridY]
set low_offset  [expr {[lindex $low_tracks 0] / double($dbu)}]
set high_offset [expr {[lindex $high_tracks 0] / double($dbu)}]
set low_width   [expr {[[[ord::get_db_tech] findLayer $low_layer] getWidth] / double($dbu)}]
set high_width  [expr {[[[ord::get_db_tech] findLayer $high_layer] getWidth] / double($dbu)}]

set slot_count 0
foreach group $west_groups {
  incr slot_count [expr {([llength $group] + 1) / 2}]
}
set band_bottom [expr {$sram_top + $sram_row_halo}]
if {$side_pin_span eq "full_edge"} {
  set band_bottom $core_bottom
}
set band_top    [expr {$core_top - $pin_slot_pitch}]
set group_gap   [expr {($band_top - $band_bottom - $slot_count * $pin_slot_pitch) / ([llength $west_groups] + 1)}]
if {$group_gap < 0} {
  error "pins.tcl: $slot_count side slots do not fit between $band_bottom and $band_top um"
}
puts [format "Side pins: %d slots of %.3f um, %.3f um between groups" $slot_count $pin_slot_pitch $group_gap]

# An east pin takes the name of its west twin with _out_ for _in_, and the
# same layer and height, so abutted copies meet without a channel.
proc place_twins {west_name layer y} {
  global die_left die_right pin_depth low_width high_width side_pin_layers
  set width [expr {$layer eq [lindex $side_pin_layers 0] ? $low_width : $high_width}]
  set east_name [string map {_in_ _out_} $west_name]
  place_pin -pin_name $west_name -layer $layer -pin_size [list $pin_depth $width] \
    -location [list [expr {$die_left + $pin_depth / 2}] $y] -placed_status
  place_pin -pin_name $east_name -layer $layer -pin_size [list $pin_depth $width] \
    -location [list [expr {$die_right - $pin_depth / 2}] $y] -placed_status
}

set y [expr {$band_top - $group_gap}]
foreach group $west_groups {
  set index 0
  foreach bit $group {
    if {$index % 2 == 0} {
      set y [expr {$y - $pin_slot_pitch}]
      set slot [expr {floor(($y - $low_offset) / $pin_slot_pitch) * $pin_slot_pitch}]
      place_twins $bit $low_layer [expr {$slot + $low_offset}]
    } else {
      place_twins $bit $high_layer [expr {$slot + $high_offset}]
    }
    incr index
  }
  set y [expr {$y - $group_gap}]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# clk stands alone at the centre on the upper layer. The fabric clock, its
# reset and the AHB-Lite pins go west of it, the compute reset and scan east.
lassign $north_pin_layers low_layer high_layer
set low_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer $low_layer]] getGridX]
set high_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $high_layer]] getGridX]
set low_offset  [expr {[lindex $low_tracks 0] / double($dbu)}]
set high_offset [expr {[lindex $high_tracks 0] / double($dbu)}]
set low_width   [expr {[[[ord::get_db_tech] findLayer $low_layer] getWidth] / double($dbu)}]
set high_width  [expr {[[[ord::get_db_tech] findLayer $high_layer] getWidth] / double($dbu)}]

set fabric_group [concat hclk hresetn \
  [port_bits ahb_sel] [port_bits ahb_trans*] [port_bits ahb_write] [port_bits ahb_ready] \
  [port_bits ahb_size*] [port_bits ahb_burst*] [port_bits ahb_prot*] [port_bits ahb_mastlock] \
  [port_bits ahb_addr*] [port_bits ahb_readyout] [port_bits ahb_resp] \
  [port_bits ahb_wdata*] [port_bits ahb_rdata*]]
set scan_group [list rst_n scan_en scan_mode]
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend scan_group "scan_in\[$chain\]" "scan_out\[$chain\]"
}

proc place_north {name layer x} {
  global die_top pin_depth low_width high_width north_pin_layers
  set width [expr {$layer eq [lindex $north_pin_layers 0] ? $low_width : $high_width}]
  place_pin -pin_name $name -layer $layer -pin_size [list $width $pin_depth] \
    -location [list $x [expr {$die_top - $pin_depth / 2}]] -placed_status
}

set centre [expr {floor(($die_left + $die_right) / 2 / $pin_slot_pitch) * $pin_slot_pitch}]
place_north clk $high_layer [expr {$centre + $high_offset}]

# Walk away from the centre, one slot per pin pair, lower layer first.
foreach {group step} [list $fabric_group -1 $scan_group 1] {
  set slot [expr {$centre + $step * ceil($north_pin_gap / $pin_slot_pitch) * $pin_slot_pitch}]
  set index 0
  foreach name $group {
    if {$index % 2 == 0} {
      set slot [expr {$slot + $step * $pin_slot_pitch}]
      place_north $name $low_layer [expr {$slot + $low_offset}]
    } else {
      place_north $name $high_layer [expr {$slot + $high_offset}]
    }
    incr index
  }
}
