# ============================================================================
# synth.tcl : gatesyn synthesis of a Sorrel-BPE block at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
# The top module is SYNTH_TOP, sorrel_bpe unless the make include names the
# derivative.
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set top       sorrel_bpe
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
  set top $::env(SYNTH_TOP)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the main flavour and comes first, so it sets the units (ps, fF).
# SLVT is only taken where LVT misses. The SRAM view is in ns and pF and must
# come last.
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef

# Flops must map to DFFHQN, whose scan twin SDFH replaces them after the
# floorplan. DFFHQx4, the negative-edge, set-reset and latch cells have no
# scan twin. FAx1 has a weak output, and its carry chains came out about
# 300 ps slower at the slow corner than the synthesis estimate.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DFFASRHQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  FAx1_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that the sign-off register
# comparison and the scan swap can follow them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

# The design description names the level's design defines (the speed
# grade's pipeline) and its clk period, which the constraints read.
if {![info exists ::env(DESIGN_JSON)] || ![file exists $::env(DESIGN_JSON)]} {
  error "synth.tcl: DESIGN_JSON does not name a design description"
}
set design_file [open $::env(DESIGN_JSON) r]
set design_text [read $design_file]
close $design_file
set define_options {}
if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} $design_text -> define_list]} {
  foreach define [regexp -all -inline {"[^"]*"} $define_list] {
    lappend define_options -define [string trim $define {"}]
  }
}

read_rtl -top $top {*}$define_options {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/func.sdc
if {[llength [get_clocks clk]] != 1} {
  error "synth.tcl: the constraints created no clock clk"
}

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

# Register to register paths get 5% beyond the derate of the constraints, as
# room for what placement and repair lose.
set_layout_estimate -figures {derate 0.05}

# The highest effort tries further builds and keeps the one that the layout
# estimate rates best: about 3,000 cells fewer than the default at the same
# estimated slack.
synthesize -effort max -stages $out_dir/stages

report_results
report_estimate -path_count 4
report_cell_usage -flat

write_netlist $out_dir/$top.v
