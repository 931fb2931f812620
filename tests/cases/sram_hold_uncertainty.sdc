# Hold uncertainty far above the constraints, for test-sram-hold
set_clock_uncertainty -hold 60.0 [get_clocks clk]
