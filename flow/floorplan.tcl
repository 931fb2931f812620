# ============================================================================
# floorplan.tcl : outline, SRAM row, taps, pins, grid and scan swap
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

define_corners slow fast
foreach corner {slow fast} {
  foreach library [dict get $corner_libs $corner] {
    read_liberty -corner $corner $library
  }
}

read_verilog $synth_netlist
link_design $design_name
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The starting outline holds the synthesized cells and the SRAMs at the
# starting utilization, with the height set by the aspect ratio. It is
# printed for comparison only, because the die is frozen in the settings.
set cell_area 0.0
set srams     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
  set cell_area [expr {$cell_area + $area}]
}

set sram_count     [llength $srams]
set sram_cell      [[lindex $srams 0] getMaster]
set sram_width     [expr {[$sram_cell getWidth]  / double($dbu)}]
set sram_height    [expr {[$sram_cell getHeight] / double($dbu)}]
set channel_count  [expr {$sram_count / 2 + $sram_count % 2}]

set start_area   [expr {$cell_area / $target_util}]
set start_width  [expr {sqrt($start_area / $aspect_ratio)}]
set start_height [expr {$start_area / $start_width}]
puts [format "Starting outline: cells and SRAMs %.0f um2, core %.3f x %.3f um at %.2f" \
  $cell_area $start_width $start_height $target_util]

# Frozen outline
set die_left    0.0
set die_bottom  0.0
set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$die_width - $core_margin_x}]
set core_top    [expr {$die_height - $core_margin_y}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# The SRAM row with its narrowest channels, and the SRAMs with the west pin
# band above them, must still fit the frozen core. A centred row also
# leaves a register column and its halo free at both ends, and pins over
# the whole edge need only the band's height.
set side_bits   [llength [get_ports {stream_in_* report_in_*}]]
set pin_band    [expr {ceil($side_bits / 2.0) * $pin_slot_pitch * 1.2}]
set row_width   [expr {$sram_count * $sram_width + $channel_count * $sram_channel_min}]
set min_width   $row_width
if {$sram_row_place eq "centre"} {
  set min_width [expr {$row_width + 2 * ($register_column_width + $sram_row_halo)}]
}
set min_height  [expr {$sram_height + $sram_row_halo + $pin_band}]
if {$side_pin_span eq "full_edge"} {
  set min_height [expr {max($sram_height + $sram_row_halo, $pin_band)}]
}
if {$core_width < $min_width - 1e-6} {
  error [format "frozen core is %.3f um wide, the SRAM row needs %.3f um" $core_width $min_width]
}
if {$core_height < $min_height - 1e-6} {
  error [format "frozen core is %.3f um high, the SRAMs and pins need %.3f um" $core_height $min_height]
}

puts [format "Floorplan: cells and SRAMs %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height $die_width $die_height [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list $die_left $die_bottom $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Banks in index order from west to east. Pairs stand back to back, the even
# bank mirrored (MY) so that both pin edges face the channel between them; an
# odd last bank stands alone in R0 with its own channel to the west. A
# spread row starts at the west edge and ends at the east edge, and a
# centred row starts on a site so that its columns hold whole sites.
proc bank_index {inst} {
  regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
  return $index
}
set srams [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $srams]

set grid          [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set channel_width [expr {($core_width - $sram_count * $sram_width) / $channel_count}]
set row_left      $core_left
if {$sram_row_place eq "centre"} {
  set channel_width $sram_channel_min
  set column_width  [expr {($core_width - $sram_count * $sram_width - $channel_count * $channel_width) / 2}]
  set row_left      [expr {$core_left + round($column_width / $site_width) * $site_width}]
}
set channel_width [expr {floor($channel_width / $grid + 1e-6) * $grid}]
puts [format "SRAM row: %d banks, %d channels of %.3f um, starting at %.3f um" \
  $sram_count $channel_count $channel_width $row_left]

set x $row_left
set channels {}
for {set bank 0} {$bank < $sram_count} {incr bank} {
  set inst [lindex $srams $bank]
  if {$bank % 2 == 0 && $bank + 1 < $sram_count} {
    set orient MY
  } else {
    set orient R0
    set channel_left $x
    set x [expr {$x + $channel_width}]
    if {$bank == $sram_count - 1 && $sram_row_place eq "spread"} {
      set x [expr {$core_right - $sram_width}]
    }
    lappend channels [list $channel_left $x]
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width}]
}
set sram_top [expr {$core_bottom + $sram_height}]

# Each SRAM lies inside the core, on the manufacturing grid, and clear of
# the others.
set grid_units [[ord::get_db_tech] getManufacturingGrid]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] % $grid_units || [$box yMin] % $grid_units} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [expr {round($core_left * $dbu)}] || [$box xMax] > [expr {round($core_right * $dbu)}]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channels carry only the SRAM pin wires. Their rows are cut below, and
# the blockages keep global placement from spreading cells into them.
foreach channel $channels {
  lassign $channel left right
  create_blockage -region [list $left $core_bottom $right [expr {$sram_top + $sram_row_halo}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows beside a macro that are shorter than row_min_width get no taps, so
# they are removed together with the rows in the halo.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $sram_row_halo \
  -halo_width_y   $sram_row_halo \
  -row_min_width  $row_min_width

# ----------------------------------------------------------------------------
# Pins, grid and scan
# ----------------------------------------------------------------------------

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

# Cells made after the grid, the scan flops and their tie, get their
# supplies here.
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
