# Sorrel-BPE specification limits for the block sorrel_bpe_1g25, the 1.25 GHz
# speed grade of sorrel_bpe: the same outline, pins, ports and function, with
# the compute clock at 800 ps.
# Times in ns. Modes: func (functional) and shift (scan shift, 100 MHz).

kind  = "block"
kit   = "asap7"
cells = 100000              # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3             # static drop per rail, with 2 mW in each SRAM

[power]
macro_mw = { fakeram_256x128 = 2.0 }

[routing]
top_layer        = "M7"     # signals on M1 to M7
top_supply_layer = "M9"     # M8 and M9 carry power

# Clocks
[[timing.clock]]
name           = ["clk"]            # compute clock, 1.25 GHz
modes          = ["func"]
period_ns      = 0.8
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
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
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

# The frozen outline of sorrel_bpe (die 187.7 x 236.3 um), so that the speed
# grade is a drop-in in the same row
[[goal]]
figure = "die_area_um2"
max    = 44345.2
