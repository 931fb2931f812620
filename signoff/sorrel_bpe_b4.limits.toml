# Sorrel-BPE specification limits for the block sorrel_bpe_b4, the derivative
# with four beams per instance and five 256x128 SRAMs (eight instances a chip).
# Times in ns. Modes: func (functional) and shift (scan shift, 100 MHz).

kind  = "block"
kit   = "asap7"
cells = 92000               # ceiling: twice the estimated 46,000 standard cells as placed

[limits]
ir_drop_pct = 3             # static drop per rail, with 2 mW in each SRAM

[power]
macro_mw = { fakeram_256x128 = 2.0 }

[routing]
top_layer        = "M7"     # signals on M1 to M7
top_supply_layer = "M9"     # M8 and M9 carry power

# Clocks
[[timing.clock]]
name           = ["clk"]            # compute clock, 1.125 GHz
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["hclk"]           # fabric clock for AHB-Lite, 400 MHz, asynchronous to clk
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]              # every clock in scan shift
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports
[[timing.port]]
name      = ["stream_*", "report_*"]   # abutted neighbour is a copy of this block
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
load_ff   = 4.0

[[timing.port]]
name      = ["ahb_*", "hresetn"]        # AHB-Lite, with its bus reset
modes     = ["func"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name       = ["*"]                     # clocks, resets and scan ports in func
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

[[timing.port]]
name       = ["*"]                     # every port in shift, against the 10 ns shift clock
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# Throughput and latency, from the FIGURE lines of the testbench
[[goal]]
figure = "bench_symbol_cycles"              # cycles per 273-PRB DMRS symbol, back to back
min    = 3276
max    = 3276

[[goal]]
figure = "bench_max_passthrough_cycles"     # stream in to stream out
max    = 4

[[goal]]
figure = "bench_max_list_ready_cycles"      # slot's last DMRS sample to own list ready
max    = 128

[[goal]]
figure = "bench_max_merge_cycles"           # report word in to merged word out
max    = 6

# Frozen outline of the derivative, from the 52% starting utilization of its
# synthesized netlist (die 147.150 x 185.760 um, the outline of layout b4_5)
[[goal]]
figure = "die_area_um2"
max    = 27334.6
