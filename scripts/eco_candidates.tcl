# ============================================================================
# eco_candidates.tcl : register inputs of one unit and free spare inverters
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_BASE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set unit  $::env(ECO_UNIT)
set out   [open $::env(ECO_CANDIDATES) w]

proc place_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Register data inputs
# ----------------------------------------------------------------------------

# A data net with one load, driven by a logic cell of the block and reaching
# no port. Slacks are the worst over both corners, in ps.
foreach inst [$block getInsts] {
  if {![string match $unit.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set load [$inst findITerm D]
  if {$load eq "NULL" || [set net [$load getNet]] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/D]
  puts $out [format "net\t%s\t%s\t%s\t%.1f\t%.1f\t%s" [$net getName] \
    [[$driver getInst] getName]/[[$driver getMTerm] getName] [$inst getName]/D \
    [get_property $pin slack_max] [get_property $pin slack_min] [place_um $inst]]
}

# ----------------------------------------------------------------------------
# Spare inverters
# ----------------------------------------------------------------------------

# An inverter is free while its input is on its island's low tie net and its
# output is open.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(\[0-9\]{3})_inv\[0-9\]\$" $name -> island]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set free [expr {$input ne "NULL" && [$input getName] eq "${spare_prefix}${island}_lo" && $output eq "NULL"}]
  puts $out [format "spare\t%s\t%s\t%d\t%s" $name $island $free [place_um $inst]]
}

puts $out end
close $out
