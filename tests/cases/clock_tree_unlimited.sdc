# ============================================================================
# clock_tree_unlimited.sdc : clocks without a clock-path slew limit
# ============================================================================

create_clock -name clk  -period 888.8  [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
