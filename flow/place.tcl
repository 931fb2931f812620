# ============================================================================
# place.tcl : register columns, placement, scan stitch, port buffers
# ============================================================================

source flow/settings.tcl
open_stage $layout_dir/1_floorplan.odb

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Register columns
# ----------------------------------------------------------------------------

# The register behind each west pin and the register in front of each east
# pin stand in a column at their edge, so that every port path is short and
# alike on both sides of an abutted pair. They are found from the ports,
# through at most two buffers or inverters.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc edge_registers {ports} {
  global block
  set registers {}
  foreach port [get_ports $ports] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set name [[$inst getMaster] getName]
          if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $name]} {
            lappend registers $inst
          } elseif {[string match BUF* $name] || [string match INV* $name]} {
            foreach other [$inst getITerms] {
              if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set column_bottom [expr {$sram_top + round($sram_row_halo * $dbu)}]
if {$side_pin_span eq "full_edge"} {
  set column_bottom [$core yMin]
}
set column_width  [expr {round($register_column_width * $dbu)}]

foreach {side ports left right} [list \
    west {stream_in_* report_in_*}   [$core xMin] [expr {[$core xMin] + $column_width}] \
    east {stream_out_* report_out_*} [expr {[$core xMax] - $column_width}] [$core xMax]] {
  set region [odb::dbRegion_create $block ${side}_column]
  odb::dbBox_create $region $left $column_bottom $right [$core yMax]
  set group [odb::dbGroup_create $region ${side}_registers]
  set registers [edge_registers $ports]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "Register column: $side [llength $registers] registers"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The timing-driven placer's own buffers are taken out again after each
# pass. Most sat on nets with slack to spare, and the electrical repair below
# buffers only what the placed wires need.
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Chains are stitched by location once the flops have their places.
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the pin sees one
# known cell and the abutted copy sees the same load on both sides. This
# follows the stitch, which joins the scan ports to the chains directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -incremental

# Spare islands are fixed on their grid once the stitch and its placement
# are done, so that no later step moves them.
source flow/spare_islands.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect

# Every endpoint of the functional mode is timed, with scan enable held as
# the functional constraints hold it, and every cell has both supplies.
set_case_analysis 0 [get_ports scan_en]
tee -variable messages {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoint} $messages]} {
  error "place.tcl: unconstrained endpoints"
}
unset_case_analysis [get_ports scan_en]

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  error "place.tcl: [llength $loose] supply pins unconnected, first [lindex $loose 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Port paths
foreach {edge ports} {-from {stream_in_* report_in_*} -to {stream_out_* report_out_*}} {
  report_checks -path_delay max -scenes slow $edge [get_ports $ports]
  report_checks -path_delay min -scenes fast $edge [get_ports $ports]
}

write_db      $layout_dir/2_place.odb
write_def     $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v
