# ============================================================================
# sorrel_bpe_b4.tcl : layout settings of the 4-beam derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name    sorrel_bpe_b4
set thread_count   8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Frozen outline of the derivative: 52% of its synthesized cells and five
# SRAMs, 1.25 times as high as wide, rounded to whole sites and rows.
set die_width         147.150
set die_height        185.760

# Five banks in two pairs and one single with their narrowest channels,
# centred, so that a column of 20.196 um stays free beside each end of the
# row for the edge registers.
set sram_row_place    centre

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The 1,176 side pins need 113 um of slots, more than the edge above the
# row, so they run over the whole edge. The wires of the pins beside the
# row cross it on M6.
set beams_per_instance  4
set side_pin_span       full_edge

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The registers beside the SRAM row lie about 250 um of clock wire from the
# pin. The free registers of each column below the row top form a region of
# their own, and the east one is fed by a spine with repeaters, so that the
# trunk spans only the logic above the row. The free registers of the west
# column are all port registers, which stay on the trunk. On a spine they
# arrived 46 ps before the mean on the routed wires (b4_4), because the
# placement estimate overstates a long spine's delay and the balance left
# them unpadded.
set clock_column_regions  1
set clock_spine_regions   {east_low}

# Each clock gate is moved to the centre of its registers before the trunk
# is built. The placer left the store's read gate at the foot of the east
# column, and its branch set the insertion delay (b4_3).
set clock_gate_centring   1

# The port registers run the whole edge height, and as one region their
# tree took 112 ps below its trunk buffer, so that their branch came 22 ps
# ahead of the latest instead of 50 (layout b4 l5) and the stream inputs
# met hold by under 5 ps. Two segments by height halve the tree's span.
set clock_port_segments   2

# The derivative's tree routed to 47.0 ps of clock-pin slew at SS with an
# aim of 50 ps (b4_5), inside the limit by more than 10 ps, so it keeps
# that aim and the drivers it gave.
set clock_slew_aim        50.0
