# ============================================================================
# clock_tree_unlimited.sdc : clocks without a clock-path slew limit
# ============================================================================

source [file join [file dirname [info script]] ../../constraints/period.tcl]

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
