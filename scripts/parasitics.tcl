# ============================================================================
# parasitics.tcl : drivers of loaded nets that lack parasitics
# ============================================================================

# Output pins that drive nothing (a full adder's unused carry, say) are not
# extracted, so only drivers of nets with a load are counted.
proc unannotated_loaded_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]
      || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "cannot read the parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line match name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver eq ""} {
      set driver [get_ports -quiet $pattern]
    }
    if {$driver eq ""} {
      error "parasitic annotation names $name, which the design lacks"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      lappend missing $name
    }
  }
  return $missing
}
