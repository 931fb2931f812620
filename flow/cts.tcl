# ============================================================================
# cts.tcl : clock trunk, leaf trees, SRAM clocks, post-tree repair
# ============================================================================

source flow/settings.tcl
open_stage $layout_dir/2_place.odb

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

set srams {}
set sram_top  0.0
set row_left  $core_right
set row_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    set sram_top  [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
    set row_left  [expr {min($row_left, [[$inst getBBox] xMin] / double($dbu))}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax] / double($dbu))}]
  }
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM is clocked through a gate of its own, which stands at the SRAM's
# clock pin and drives a strong buffer there, two stages in all. Hung on the
# trunk like the other gates, the nine gates along the SRAM row made the
# trunk 40 ps later for every branch (layout b3), and hung beside the leaf
# buffers they clocked the SRAMs over 350 ps (b1). The gates therefore have
# a trunk buffer and tree of their own, whose branches are far shorter than
# the registers' leaves, and the branch balance pads each gate to the rest.
set sram_gates {}
foreach inst $srams {
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked by a clock gate"
  }
  set gate    [$driver getInst]
  set pin_box [[$inst findITerm clk] getBBox]
  lappend sram_gates $gate
  $gate swapMaster [[ord::get_db] findMaster $clock_sram_gate]
  place_inst -name [$gate getName] -status PLACED \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                    [expr {$sram_top + $sram_row_halo + 1.0}]]
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# Where the placer leaves a gate far from its registers, it is moved to
# their centre, or just above the SRAM row where that centre lies on it, so
# that its tree starts among them. In b4_3 the store's read gate stood at
# the foot of the east column, 230 um of clock wire from the pin, while its
# 128 registers spread over the whole row, and it set the insertion delay.
if {$clock_gate_centring} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [centre_of [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$x > $row_left && $x < $row_right && $y < $sram_top + $sram_row_halo} {
      set y [expr {$sram_top + $sram_row_halo + 1.0}]
    }
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
  }
}

# ----------------------------------------------------------------------------
# Compute clock trunk
# ----------------------------------------------------------------------------

# A root buffer under the north centre pin drives the trunk. The trunk feeds
# one buffer for each region (the west column, the centre, the east column,
# the band of logic above the SRAM row, the port registers and the SRAM
# gates) and every other clock gate, so that a gated register and a free
# one pass the same number of stages. Each free register clock pin moves to
# the buffer of its region, placed at the centre of its sinks. Beside a
# centred SRAM row, the free registers of each column below the row top
# can form a region of their own, so that the buffer of the band above the
# row does not reach across the row to them. Port registers that span the
# whole edge height are split into segments of their own by height.
set clock_net [[$block findBTerm clk] getNet]
set port_regions ports
if {$clock_port_segments > 1} {
  set port_regions {}
  for {set segment 0} {$segment < $clock_port_segments} {incr segment} {
    lappend port_regions ports_$segment
  }
}
set regions   [list west centre east sram {*}$port_regions sram_gates]
if {$clock_column_regions} {
  set regions [list west_low east_low west centre east sram {*}$port_regions sram_gates]
}
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set sinks     [dict create]
foreach region $regions {
  dict set sinks $region {}
}
set gates     {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] in $sram_gates} {
    dict lappend sinks sram_gates $iterm
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
    continue
  }
  lassign [centre_of [$iterm getInst]] x y
  if {[string match $clock_port_registers [[$iterm getInst] getName]]} {
    set region ports
    if {$clock_port_segments > 1} {
      set segment [expr {min($clock_port_segments - 1, int(($y - $core_bottom) / $core_height * $clock_port_segments))}]
      set region ports_$segment
    }
  } elseif {$clock_column_regions && $y < $sram_top && $x < $row_left} {
    set region west_low
  } elseif {$clock_column_regions && $y < $sram_top && $x > $row_right} {
    set region east_low
  } elseif {$y < $sram_top + $clock_sram_band} {
    set region sram
  } elseif {$x < $core_left + $core_width / 3} {
    set region west
  } elseif {$x > $core_right - $core_width / 3} {
    set region east
  } else {
    set region centre
  }
  dict lappend sinks $region $iterm
}

set clk_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
make_net clk_trunk
make_instance clk_root $clock_root_buffer
connect_pin [$clock_net getName] clk_root/A
connect_pin clk_trunk clk_root/Y
place_inst -name clk_root -location [list $clk_x [expr {$core_top - $clock_root_depth}]] -status PLACED
set trunk_net [$block findNet clk_trunk]
foreach iterm $gates {
  $iterm disconnect
  $iterm connect $trunk_net
}

set leaf_nets {clk_trunk}
foreach region $regions {
  set members [dict get $sinks $region]
  if {[llength $members] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  make_net clk_$region
  make_instance clk_trunk_$region $clock_buffer
  connect_pin clk_trunk clk_trunk_$region/A
  connect_pin clk_$region clk_trunk_$region/Y
  place_inst -name clk_trunk_$region -status PLACED \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set region_net [$block findNet clk_$region]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $region_net
  }
  lappend leaf_nets clk_$region
  puts [format "Clock trunk: %-6s %5d sinks at %.1f %.1f um" $region $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "Clock trunk: [llength $gates] clock gates"

# ----------------------------------------------------------------------------
# Column spines
# ----------------------------------------------------------------------------

# A region far from the clock pin, such as a register column beside a
# centred SRAM row, can be fed by a spine of its own instead of the trunk.
# The spine has a root buffer beside the trunk's and a repeater every
# clock_spine_step um along its path, first across below the north edge and
# then down the column. Hung on the trunk, the east column made the builder
# stretch the trunk for every branch (layout b4_2).
if {[llength $clock_spine_regions] > 0} {
  set spine_y [expr {$core_top - $clock_root_depth}]
  make_net clk_spine
  make_instance clk_spine_root $clock_root_buffer
  connect_pin [$clock_net getName] clk_spine_root/A
  connect_pin clk_spine clk_spine_root/Y
  place_inst -name clk_spine_root -location [list $clk_x $spine_y] -status PLACED
}
foreach region $clock_spine_regions {
  set buffer [$block findInst clk_trunk_$region]
  if {$buffer eq "NULL"} {
    continue
  }
  lassign [centre_of $buffer] x y
  set across  [expr {abs($x - $clk_x)}]
  set length  [expr {$across + abs($spine_y - $y)}]
  set count   [expr {int(ceil($length / $clock_spine_step)) - 1}]
  set feed    clk_spine
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$i * $length / ($count + 1)}]
    if {$along <= $across} {
      set location [list [expr {$clk_x + ($x > $clk_x ? $along : -$along)}] $spine_y]
    } else {
      set location [list $x [expr {$spine_y - ($along - $across)}]]
    }
    make_net clk_spine_${region}_$i
    make_instance clk_spine_buf_${region}_$i $clock_buffer
    connect_pin $feed clk_spine_buf_${region}_$i/A
    connect_pin clk_spine_${region}_$i clk_spine_buf_${region}_$i/Y
    place_inst -name clk_spine_buf_${region}_$i -location $location -status PLACED
    set feed clk_spine_${region}_$i
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $feed]
  puts [format "Clock spine: %-6s %.1f um, %d repeaters" $region $length $count]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Nets behind clock gates get their own trees, as does the fabric clock.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[$block findBTerm hclk] getNet] getName]

detailed_placement
clock_tree_synthesis \
  -clk_nets   $leaf_nets \
  -buf_list   $clock_leaf_buffers \
  -root_buf   $clock_buffer

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers, and
# no clock gate drives it within the slew limit (72 ps at SS from ICGx5 in
# layout b1). Each SRAM gate drives a strong buffer beside it instead.
foreach gate $sram_gates sram $srams {
  set iterm    [$sram findITerm clk]
  set gate_net [$iterm getNet]
  set name     [string map {\\ {} [ _ ] {} . _} [$sram getName]]
  $iterm disconnect
  make_net clk_sram_$name
  make_instance clk_sram_buf_$name $clock_sram_buffer
  connect_pin [$gate_net getName] clk_sram_buf_$name/A
  connect_pin clk_sram_$name clk_sram_buf_$name/Y
  $iterm connect [$block findNet clk_sram_$name]
  place_inst -name clk_sram_buf_$name -status PLACED -location [lrange [centre_of $gate] 0 1]
  puts [format "SRAM clock: %s through %s" [$sram getName] [$gate getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The SRAM buffers and the balance buffers load the tree after it is built,
# and the trunk's nets are not sized against the clock-pin limit, so r9
# missed it at the slow corner by up to 2.6 ps. Each clock cell whose output
# reaches a pin over the aim is sized up one step, round by round, before
# the delay rounds of the balance and once more after them.
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets {*}[clock_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc next_size {master} {
  global clock_slew_sizes
  foreach sizes $clock_slew_sizes {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      return [lindex $sizes [expr {$index + 1}]]
    }
  }
  return ""
}

proc repair_clock_slew {} {
  global block clock_slew_aim
  set tree_nets {}
  foreach port {clk hclk} {
    lappend tree_nets {*}[clock_nets [[$block findBTerm $port] getNet]]
  }

  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set worst   0.0
    foreach net $tree_nets {
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      set worst  [expr {max($worst, $slew)}]
      set driver [$net getFirstOutput]
      if {$slew <= $clock_slew_aim || $driver eq "NULL"} {
        continue
      }
      set bigger [next_size [[[$driver getInst] getMaster] getName]]
      if {$bigger ne ""} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $bigger]
        incr resized
      }
    }
    puts [format "Clock slew %d: worst %.1f ps, %d drivers sized up" $round $worst $resized]
    if {$resized == 0} {
      break
    }
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The leaf trees differ in depth, and a clock gate adds a stage, so the
# branches arrive apart. Late outliers first move one level up the trunk.
# Each early branch then gets delay buffers in front of its region buffer or
# behind its clock gate, in two rounds against its mean arrival at the slow
# corner. Behind a gate they toggle only while the gate is open.
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {net} {
  set total 0.0
  set pins  [clock_sinks $net]
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set branches {}
foreach region $regions {
  if {[$block findInst clk_trunk_$region] ne "NULL" && $region ne "sram_gates"} {
    lappend branches [list clk_trunk_$region A Y]
  }
}
foreach iterm $gates {
  lappend branches [list [[$iterm getInst] getName] CLK GCLK]
}
foreach gate $sram_gates {
  lappend branches [list [$gate getName] CLK GCLK]
}

# A gate that arrives more than a step after the median is an outlier, such
# as the beam select gate, whose registers spread over all the lanes. It
# moves one level up the trunk, to the net that feeds its trunk buffer, so
# that it no longer sets the delay that every other branch is padded to.
# Region buffers stand at the centre of their sinks and stay: moved up, the
# east one in r12 hung on a 100 um trunk net, came 20 ps later and broke the
# clock-pin slew limit. An early gate moves up once it is later than the
# median less the advance.
estimate_parasitics -placement
set arrivals {}
foreach branch $branches {
  lassign $branch name input output
  lappend arrivals [mean_arrival [[[$block findInst $name] findITerm $output] getNet]]
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
foreach branch $branches arrival $arrivals {
  lassign $branch name input output
  set limit [expr {$median + $clock_delay_step}]
  if {$name in $clock_early_gates} {
    set limit [expr {$median - $clock_port_advance}]
  }
  if {$arrival < $limit || [string match clk_trunk_* $name]} {
    continue
  }
  set pin    [[$block findInst $name] findITerm $input]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set feed_net [[[$driver getInst] findITerm A] getNet]
  $pin disconnect
  $pin connect $feed_net
  puts [format "Clock balance 0: %-44s %6.1f ps, median %.1f ps, moved to %s" \
    $name $arrival $median [$feed_net getName]]
}

# A tree buffer that drove only moved gates would toggle for nothing (two
# in layout b4), so buffers left without a load go, up the tree.
set orphans {}
while {1} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      lappend orphans $inst
    }
  }
  if {[llength $orphans] == 0} {
    break
  }
  foreach inst $orphans {
    set net [[$inst findITerm Y] getNet]
    puts "Clock balance 0: [$inst getName] has no load and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set orphans {}
}

repair_clock_slew

# Each round: delay cell and step in ps (0: the step that the previous round
# measured). Both round down, so that no branch passes the latest one and the
# insertion delay stays that of the deepest branch. A third, finer round was
# tried and widened the spread, since each insertion also loads the trunk
# that feeds every branch. The advanced branches round to the nearest step,
# since their target lies below the latest branch. Rounded down, the port
# registers of layout p3 came 67 ps ahead of it and set the skew at 76.2 ps.
set rounds [list \
  [list $clock_delay_buffer $clock_delay_step] \
  [list $clock_delay_buffer 0] \
  {}]
set previous {}
set counts   {}
set round    0
foreach settings_of_round $rounds {
  incr round
  estimate_parasitics -placement
  set arrivals {}
  set latest   0.0
  set earliest 1e9
  foreach branch $branches {
    lassign $branch name input output
    set arrival [mean_arrival [[[$block findInst $name] findITerm $output] getNet]]
    lappend arrivals $arrival
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  puts [format "Clock balance %d: branches from %.1f to %.1f ps" $round $earliest $latest]
  if {[llength $settings_of_round] == 0} {
    break
  }

  lassign $settings_of_round cell step
  if {$step == 0} {
    set gained 0.0
    set added  0
    foreach arrival $arrivals before $previous count $counts {
      if {$count > 0} {
        set gained [expr {$gained + $arrival - $before}]
        incr added $count
      }
    }
    set step [expr {$added > 0 ? $gained / $added : $clock_delay_step}]
  }

  set counts {}
  foreach branch $branches arrival $arrivals {
    lassign $branch name input output
    set target  $latest
    set rounded 0.0
    if {[string match clk_trunk_ports* $name] || $name in $clock_early_gates} {
      set target  [expr {$latest - $clock_port_advance}]
      set rounded 0.5
    }
    set deficit [expr {max(0.0, ($target - $arrival) / $step)}]
    set count   [expr {int($deficit + $rounded)}]
    lappend counts $count
    puts [format "Clock balance %d: %-44s %6.1f ps, %d x %s of %.1f ps" \
      $round $name $arrival $count $cell $step]
    set inst [$block findInst $name]
    lassign [centre_of $inst] x y
    for {set i 0} {$i < $count} {incr i} {
      set tag [string map {\\ {} [ _ ] {} . _} $name]_${round}_$i
      make_net clk_delay_$tag
      make_instance clk_delay_buf_$tag $cell
      if {$output eq "GCLK"} {
        set out_net [[$inst findITerm $output] getNet]
        [$inst findITerm $output] disconnect
        [$inst findITerm $output] connect [$block findNet clk_delay_$tag]
        connect_pin clk_delay_$tag clk_delay_buf_$tag/A
        connect_pin [$out_net getName] clk_delay_buf_$tag/Y
      } else {
        set feed_net [[$inst findITerm $input] getNet]
        connect_pin [$feed_net getName] clk_delay_buf_$tag/A
        connect_pin clk_delay_$tag clk_delay_buf_$tag/Y
        [$inst findITerm $input] disconnect
        [$inst findITerm $input] connect [$block findNet clk_delay_$tag]
      }
      place_inst -name clk_delay_buf_$tag -location [list $x $y] -status PLACED
    }
  }
  set previous $arrivals
  detailed_placement
}

repair_clock_slew

# ----------------------------------------------------------------------------
# Repair with the tree in place
# ----------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that port delays
# count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
read_constraints

# The stream and report inputs go straight to the port registers, whose hold
# check starts at the early arrival of the port budgets' reference, so each
# needed a delay cell behind its buffer (1,179 in r11). Their buffers, sized
# by placement, become delay cells instead, so one cell does both jobs. This
# follows the tree, since with the delay cells in place from the start the
# builder delayed the east region by 40 ps in r12 to r14.
set delayed_ports 0
foreach port [get_ports $delayed_port_inputs] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $port_delay_buffer]
      incr delayed_ports
    }
  }
}
puts "Port buffers: $delayed_ports inputs behind $port_delay_buffer"
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}

repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement

global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db  $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def
