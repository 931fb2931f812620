# ============================================================================
# pdn.tcl : rails, M8 and M9 straps, SRAM supply straps
# ============================================================================

# Sourced by floorplan.tcl once taps and pins are placed.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 meet the M9 straps by stacked vias. The M9 straps are
# the block's supply pins. A stack as wide as the strap leaves pads on M5 and
# M7 wider than the deck allows across their direction, so each stack keeps
# a few cuts in the middle of the crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -pitch $m9_strap_pitch -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -offset $m9_strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $m6_m7_cut_pitch -max_columns $stack_cuts

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 bars. M5 straps cross them and rise
# to M8 straps over the row, which cross the M9 straps. Over the logic M8 is
# left out, since a rail under an M8 strap of the other net has no way up.
# The stacks from M5 to M8 keep a few rows of cuts, for the same reason as
# the rail stacks, on M6.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]

add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
  -offset $sram_strap_offset
add_pdn_stripe -grid sram -layer M8 -width $m8_strap_width \
  -pitch $m8_strap_pitch -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -offset $m8_strap_offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows $stack_cuts
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen
