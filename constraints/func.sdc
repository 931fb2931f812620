# ============================================================================
# func.sdc : functional mode constraints, times in ps and loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clk period and the figures derived from it come from the level's
# design description.
source [file join [file dirname [info script]] period.tcl]

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every clock pin, SRAMs included, at every corner
set_max_transition -clock_path 60.0 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and the scan mode low, so the clock
# gates follow their enables and the SRAMs and the reset synchronizer are live.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {stream_in_* report_in_*}]
set stream_outputs [get_ports {stream_out_* report_out_*}]

set ahb_inputs     [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_ready ahb_wdata* hresetn}]
set ahb_outputs    [get_ports {ahb_rdata* ahb_readyout ahb_resp}]

set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_hclk_inputs  [get_ports {scan_in[15]}]
set scan_hclk_outputs [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_load 4.0  $stream_outputs
set_load 10.0 $ahb_outputs
set_load 10.0 $scan_clk_outputs
set_load 10.0 $scan_hclk_outputs

# Timing views of the block are written with ::sdc_port_drivers set to 0,
# because a driving cell on the clock port would be counted into every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_at_registers [at_mean_arrival clk]

# Stream and report, shared with an abutted copy of this block
set_input_delay  {*}$clk_at_registers -max $stream_budget $stream_inputs
set_input_delay  {*}$clk_at_registers -min 0.0   $stream_inputs
set_output_delay {*}$clk_at_registers -max $stream_budget $stream_outputs
set_output_delay {*}$clk_at_registers -min 0.0   $stream_outputs

# Scan chains 0 to 14
set_input_delay  {*}$clk_at_registers -max $clk_half $scan_clk_inputs
set_input_delay  {*}$clk_at_registers -min 0.0   $scan_clk_inputs
set_output_delay {*}$clk_at_registers -max $clk_half $scan_clk_outputs
set_output_delay {*}$clk_at_registers -min 0.0   $scan_clk_outputs

# rst_n is asynchronous and reaches only the first stage of the reset
# synchronizer here. It gets the port budget so that the path is timed, and
# a bound of one clk period like a crossing. Hold has no meaning for it,
# because the synchronizer resolves any arrival.
set_input_delay  {*}$clk_at_registers -max $clk_half [get_ports rst_n]
set_input_delay  {*}$clk_at_registers -min 0.0   [get_ports rst_n]
set_max_delay $clk_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------

set hclk_at_registers [at_mean_arrival hclk]

# AHB-Lite and its bus reset
set_input_delay  {*}$hclk_at_registers -max 1375.0 $ahb_inputs
set_input_delay  {*}$hclk_at_registers -min 0.0    $ahb_inputs
set_output_delay {*}$hclk_at_registers -max 1375.0 $ahb_outputs
set_output_delay {*}$hclk_at_registers -min 0.0    $ahb_outputs

# Scan chain 15
set_input_delay  {*}$hclk_at_registers -max 1250.0 $scan_hclk_inputs
set_input_delay  {*}$hclk_at_registers -min 0.0    $scan_hclk_inputs
set_output_delay {*}$hclk_at_registers -max 1250.0 $scan_hclk_outputs
set_output_delay {*}$hclk_at_registers -min 0.0    $scan_hclk_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing enters a two-flop synchronizer or
# is a word held stable until a synchronized handshake selects it, at least two
# clk periods after it was launched. One clk period bounds the wire and logic
# delay of every crossing, and hold between the clocks has no meaning.
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
