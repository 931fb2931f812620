# ============================================================================
# shift.sdc : scan shift mode constraints, times in ps and loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The bound of the clk-hclk crossings is that of functional mode, from the
# level's design description.
source [file join [file dirname [info script]] period.tcl]

create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]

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

# Shift holds the scan enable high, so every clock gate is open and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift also holds the scan mode high, so the SRAMs are idle and rst_n drives
# the compute reset directly around its synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set clk_inputs  [get_ports {stream_in_* report_in_* rst_n}]
set clk_outputs [get_ports {stream_out_* report_out_*}]

set hclk_inputs  [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_ready ahb_wdata* hresetn}]
set hclk_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]

set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_hclk_inputs  [get_ports {scan_in[15]}]
set scan_hclk_outputs [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_load 10.0 [all_outputs]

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

set_input_delay  {*}$clk_at_registers -max 5000.0 $clk_inputs
set_input_delay  {*}$clk_at_registers -min 0.0    $clk_inputs
set_output_delay {*}$clk_at_registers -max 5000.0 $clk_outputs
set_output_delay {*}$clk_at_registers -min 0.0    $clk_outputs

# Scan chains 0 to 14
set_input_delay  {*}$clk_at_registers -max 5000.0 $scan_clk_inputs
set_input_delay  {*}$clk_at_registers -min 0.0    $scan_clk_inputs
set_output_delay {*}$clk_at_registers -max 5000.0 $scan_clk_outputs
set_output_delay {*}$clk_at_registers -min 0.0    $scan_clk_outputs

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------

set hclk_at_registers [at_mean_arrival hclk]

set_input_delay  {*}$hclk_at_registers -max 5000.0 $hclk_inputs
set_input_delay  {*}$hclk_at_registers -min 0.0    $hclk_inputs
set_output_delay {*}$hclk_at_registers -max 5000.0 $hclk_outputs
set_output_delay {*}$hclk_at_registers -min 0.0    $hclk_outputs

# Scan chain 15
set_input_delay  {*}$hclk_at_registers -max 5000.0 $scan_hclk_inputs
set_input_delay  {*}$hclk_at_registers -min 0.0    $scan_hclk_inputs
set_output_delay {*}$hclk_at_registers -max 5000.0 $scan_hclk_outputs
set_output_delay {*}$hclk_at_registers -min 0.0    $scan_hclk_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift and no chain mixes them, so the
# functional crossings keep the bound of functional mode and no hold check.
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Compute reset
# ----------------------------------------------------------------------------

# In shift rst_n drives the compute registers directly through the scan bypass
# and is timed as a clk input above. Its one path into hclk reaches the first
# stage of the hclk synchronizer that reports the compute reset, so it takes
# the bound of a crossing, counted from the pin, and no hold check.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks hclk]

# The reset synchronizer is bypassed in shift: scan_mode = 1 holds the bypass
# cell's synchronizer input at no effect, so its first stage reaches no
# register and its hold check from rst_n is left out in this mode only.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.u_sync_reset.chain[0]*/D}]
