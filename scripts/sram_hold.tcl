# ============================================================================
# sram_hold.tcl : worst hold slack at each kind of SRAM input
# ============================================================================

source flow/corners.tcl

read_corner_libraries $::env(SRAM_HOLD_CORNER)
read_verilog $::env(SRAM_HOLD_NETLIST)
link_design  $::env(SRAM_HOLD_TOP)
read_spef    $::env(SRAM_HOLD_SPEF)

set ::clock_tree_built 1
foreach sdc [split $::env(SRAM_HOLD_SDC) ,] {
  read_sdc $sdc
}

# The block's SRAM count comes from its design description.
set expected $::env(SRAM_HOLD_SRAMS)
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {![string is integer -strict $expected] || $expected < 1 || [llength $srams] != $expected} {
  error "found [llength $srams] SRAMs, not '$expected'"
}

foreach kind {wd_in addr_in ce_in we_in} {
  set pins [get_pins -of_objects $srams -filter "lib_pin_name =~ ${kind}*"]
  set path [lindex [find_timing_paths -to $pins -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    puts "untimed $kind"
    continue
  }
  puts [format "hold %s %.2f %s %s" $kind [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "end"
