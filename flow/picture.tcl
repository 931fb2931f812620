# ============================================================================
# picture.tcl : layout picture of one stage's DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Supply straps hide the cells, so the picture shows cells, signal wires and
# pins only. Each pattern in PICTURE_GROUPS gets a highlight colour of its
# own, to show where the units are placed.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(PICTURE_GROUPS)] && $::env(PICTURE_GROUPS) ne ""} {
  gui::set_display_controls "Layers/*" visible false
  set index 0
  foreach pattern $::env(PICTURE_GROUPS) {
    select -type Inst -name $pattern -highlight [expr {$index % 8}]
    incr index
  }
}

# A close-up around the instances of PICTURE_FOCUS, 15 um beyond them, with
# the nets of PICTURE_NETS highlighted
set resolution [expr {[$die dy] / double($dbu) / 1200}]
if {[info exists ::env(PICTURE_FOCUS)] && $::env(PICTURE_FOCUS) ne ""} {
  set xs {}
  set ys {}
  foreach pattern $::env(PICTURE_FOCUS) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {![llength $xs]} {
    error "picture: no instance matches PICTURE_FOCUS"
  }
  set margin 15.0
  set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
                 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
                 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]
  set resolution [expr {([lindex $area 3] - [lindex $area 1]) / 1000.0}]
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 2
  }
}

# Without a window the area must be given, or the image comes out empty.
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
