# ============================================================================
# views.sdc : functional constraints for the block's timing views
# ============================================================================

# Port drivers are left out, so that no driving cell on the clock port can be
# counted into the arcs of the model.
set ::sdc_port_drivers 0
source [file join [file dirname [info script]] func.sdc]

# The setup and hold arcs of the model keep the block's derates, and its clock
# to output arcs take the cell derate of the level above. The model carries
# no clock uncertainty, which that level adds once.
set_clock_uncertainty 0.0 [all_clocks]
