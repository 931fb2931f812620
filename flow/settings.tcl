# ============================================================================
# settings.tcl : layout sizes, layers and margins by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_name    sorrel_bpe
set platform_dir   $::env(PLATFORM_DIR)
set layout_dir     $::env(LAYOUT_DIR)
set synth_netlist  $::env(SYNTH_NETLIST)
set func_sdc       constraints/func.sdc
set thread_count   4

# Options of the layout tool beyond OpenROAD's commands, from the tools
# folder where the make include names one
set hold_extra_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef   $platform_dir/lef/fakeram_256x128.lef
set sram_lib   $platform_dir/lib/NLDM/fakeram_256x128.lib
set cell_gds   [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map  $platform_dir/KLayout/asap7.lyt
set rc_rules   $platform_dir/rcx_patterns.rules

# Slow corner for setup, fast corner for hold. The SRAM has a typical view
# only, so it is read into both.
set corner_libs [dict create slow {} fast {}]
foreach flavour {LVT RVT SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    dict lappend corner_libs $corner \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
}
dict lappend corner_libs slow $sram_lib
dict lappend corner_libs fast $sram_lib

# Cells that the repair steps may not use: the slow x1p/xp sizes that the
# platform bars, and the scan and gate cells, which only synthesis places.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name         asap7sc7p5t
set row_height        0.270
set site_width        0.054
set target_util       0.52
set aspect_ratio      1.25
set core_margin_x     1.080
set core_margin_y     2.160

# The outline was frozen at RTL freeze (layout r8). The floorplan places the
# die at these figures whatever the netlist, so that ECOs, hold cells and
# synthesis settings move no pin.
set die_width         187.704
set die_height        236.250

set sram_master       fakeram_256x128
set sram_channel_min  7.000
set sram_row_halo     1.080

# The SRAM row spans the core, bank 0 flush with the west edge and the
# channels widened to fill it (spread), or keeps its narrowest channels and
# stands at the centre with free columns at both ends (centre).
set sram_row_place    spread

set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25
set row_min_width     14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Beams per instance is the RTL's BEAMS, which sets the lane pin groups.
set beams_per_instance  8
set side_pin_layers     {M4 M6}
set north_pin_layers    {M5 M7}
set pin_slot_pitch      0.192
set pin_depth           0.384
set north_pin_gap       2.000

# The west and east pins, and the register columns behind them, lie above
# the SRAM row (above_row) or over the whole edge, beside the row too
# (full_edge).
set side_pin_span       above_row

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# A VDD or VSS strap on M9 every 5 um: at twice that pitch the rails of the
# register columns dropped 2.8% at an activity of 0.2, against 1.2% here.
set rail_width          0.018
set m8_strap_width      1.600
set m8_strap_pitch      20.000
set m8_strap_offset     5.000
set m9_strap_width      1.600
set m9_strap_pitch      10.000
set m9_strap_offset     2.500
set sram_strap_width    0.216
set sram_strap_pitch    4.320
set sram_strap_offset   1.440
set sram_grid_halo      0.500
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114
set stack_cuts          4
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set bottom_layer      M2
set top_layer         M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set port_buffer            BUFx4_ASAP7_75t_L
set port_delay_buffer      HB4xp67_ASAP7_75t_R
set delayed_port_inputs    {stream_in_* report_in_*}
set register_column_width  8.0
set place_density          0.60
set cell_padding           1

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Islands stand on a grid of at most this pitch, so every placed cell has a
# spare of each type within about 18 um. The register file and the report
# chain hold one each, as the likeliest late changes are theirs.
set spare_prefix        spare_
set spare_pitch         22.0
set spare_column_pitch  15.0
set spare_edge_band     3.0
set spare_units         {u_ahb u_merge}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The leaves leave out BUFx4, which the builder otherwise put into the
# trunk's middle levels, 50 ps a stage at the slow corner.
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_buffer        BUFx12f_ASAP7_75t_L
set clock_sram_buffer   BUFx12f_ASAP7_75t_L
set clock_sram_gate     ICGx2_ASAP7_75t_L
set clock_leaf_buffers  {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_delay_step    25.0
set clock_root_depth    3.0
set clock_sram_band     20.0
set clock_wire_layer    M5

# Column regions, spines and the move of each clock gate to its registers
# serve a centred SRAM row, and are off here.
set clock_column_regions  0
set clock_spine_regions   {}
set clock_spine_step      60.0
set clock_gate_centring   0

# The west port registers take the stream and report inputs. Their hold
# paths start at the early arrival of the port budgets' reference, so their
# branch gets no delay buffers unless it is over 50 ps ahead at SS.
set clock_port_registers  u_stream_pipe.west_*
set clock_port_advance    50.0
set clock_port_segments   1

# The store's holding registers take the lane sums straight from the lanes'
# registers, with no logic between them, so in layout p3 they needed 1,246
# hold cells. Their gate gets the same advance as the port registers.
set clock_early_gates     {u_core.u_store.u_holding_gate.u_icg}

# Slew aim at every clock pin at the slow corner, on placement estimates.
# Routed wires added up to 3 ps over the estimates in r9, and r23 routed to
# 51.2 ps at an SRAM gate's clock pin against an aim of 50, so the aim keeps
# 16 below the 60 ps limit of the constraints.
set clock_slew_aim      44.0
set clock_slew_sizes    {
  {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

# ----------------------------------------------------------------------------
# Timing repair, in ps
# ----------------------------------------------------------------------------

set setup_margin      10.0
set hold_margin       10.0

# The stream and report inputs are padded to a smaller margin. On them the
# global-route estimate and the extraction read hold within 4.4 ps of the
# sign-off (b4_5), where the 10 ps margin put 531 cells on paths that met
# hold by 4 to 12 ps without them.
set port_hold_margin  5.0
set hold_cells        {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

set layer_adjustments  {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.15 M7 0.15}
set route_seed         7
set route_iterations   64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Fill cells come in each flavour, since a gap takes the implant of its
# neighbours.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ----------------------------------------------------------------------------
# Derivative block
# ----------------------------------------------------------------------------

# A derivative keeps its own figures in a file named by FLOW_VARIANT, read
# last so that they replace the ones above.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_VARIANT)
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Every stage after the floorplan opens the previous stage's database this way.
proc open_stage {database} {
  global corner_libs platform_dir dont_use_cells thread_count
  set_thread_count $thread_count
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library [dict get $corner_libs $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# A constraint that matches nothing stops the stage. Scan enable is freed
# after the functional constraints are read, so that the shift paths get
# hold repair too. Sign-off times each mode with its own case analysis.
proc read_constraints {} {
  global func_sdc
  tee -variable messages [list read_sdc $func_sdc]
  if {[regexp {not found|does nothing} $messages]} {
    error "read_constraints: $func_sdc names objects that do not exist"
  }
  unset_case_analysis [get_ports scan_en]
}

# Extraction with the kit's rules, read back into both corners. M8 and M9
# have no resistance in the platform, which stops the drop analysis, so they
# get the extraction rules' values first.
# The port budgets count from the register whose clock arrives nearest the
# mean, and the constraints pick it when they are read. Read before the
# wires, they took an SRAM clock pin 14 ps after the mean at FF, which hid a
# 0.4 ps hold miss at a scan input from the routed repair (a3), so they are
# read again on the extracted wires.
proc extract_wires {spef} {
  global rc_rules m8_resistance m9_resistance
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# KLayout places each cell's own layout, from the kit's GDS, under the DEF's
# wires, with the platform's layer map.
proc merge_gds {def gds} {
  global layer_map tech_lef cell_lefs sram_lef cell_gds
  exec klayout -zz -r flow/merge_gds.py \
    -rd def_file=$def \
    -rd gds_file=$gds \
    -rd tech=$layer_map \
    -rd lefs=[join [concat $tech_lef $cell_lefs $sram_lef] ,] \
    -rd cells=[join $cell_gds ,] \
    >@ stdout 2>@ stderr
}

# Hold repair may use the delay cells that the platform bars elsewhere, so
# that one HB4 takes the place of a chain of buffers. Shift paths from QN to
# SI need one or two delay stages each, which made 14,000 buffers without
# them and 6,000 cells with them.
# A delay cell placed in front of a long net, such as the write data that
# several SRAMs share, breaks the slew limit. repair_design mends those with
# the delay cells barred again.
# Ends that already meet the margin should get no padding: in r8 the routed
# round found 12 ends under it and still added 1,061 cells, most on scan
# links that met hold by 12 ps without them. With that, a second pass after
# repair_design mends only the ends that it took back under the margin,
# where r16 ended its finishing round at 7.2 ps.
proc repair_hold {} {
  global hold_cells
  unset_dont_use $hold_cells
  pad_hold
  set_dont_use $hold_cells
  repair_design
  unset_dont_use $hold_cells
  pad_hold
  set_dont_use $hold_cells
}

# The stream and report inputs may take a smaller margin of their own. Their
# nets, from the port through its buffers to the register, are held while
# the other ends are padded to the full margin, which leaves RSZ-0064 in the
# log, and are then released for a pass at the smaller one.
# The output port buffers and their pin nets are held too. The repair
# otherwise turned 113 of the buffers into delay cells (layout b4 l2), whose
# slew at the pin broke the limit in shift at SS, so it pads the net in
# front of them instead.
proc pad_hold {} {
  global hold_margin port_hold_margin hold_extra_options
  set port_buffers [port_output_buffers]
  set_dont_touch $port_buffers
  if {$port_hold_margin >= $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_extra_options
  } else {
    set port_nets [port_input_nets]
    set_dont_touch $port_nets
    repair_timing -hold -hold_margin $hold_margin {*}$hold_extra_options
    unset_dont_touch $port_nets
    repair_timing -hold -hold_margin $port_hold_margin {*}$hold_extra_options
  }
  unset_dont_touch $port_buffers
}

proc port_output_buffers {} {
  set block [ord::get_db_block]
  set cells {}
  set nets  {}
  foreach port [all_outputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  return [concat [get_cells $cells] [get_nets $nets]]
}

proc port_input_nets {} {
  global delayed_port_inputs
  set block [ord::get_db_block]
  set names {}
  foreach port [get_ports $delayed_port_inputs] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend names [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [get_nets $names]
}

# One repair round on routed wires: setup, then hold, with the extracted
# parasitics that the caller has read. Cells that stay are locked while the
# new and resized ones are legalized, so that the rest of the routing keeps
# its place, and only the nets of changed cells are routed again.
proc repair_routed {report_dir} {
  global setup_margin bottom_layer top_layer route_iterations route_seed
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold

  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_connect

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      $route_iterations \
    -or_seed              $route_seed \
    -output_drc           $report_dir/route_repair_drc.rpt \
    -verbose 1
}
