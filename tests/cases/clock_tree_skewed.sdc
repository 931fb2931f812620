# ============================================================================
# clock_tree_skewed.sdc : constraints of the skewed clock tree case
# ============================================================================

create_clock -name clk -period 888.8 [get_ports clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]

# A 15 ps limit that the long branch cannot meet
set_max_transition 15.0 -clock_path [get_clocks clk]

set_input_delay  0.0 -clock clk [get_ports {enable data_in}]
set_output_delay 0.0 -clock clk [get_ports data_out]
