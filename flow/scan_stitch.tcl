# ============================================================================
# scan_stitch.tcl : stitch the scan flops into 16 chains by clock gate
# ============================================================================

set block [ord::get_db_block]

# The clock port and the nearest clock gate behind a clock pin, through
# buffers. A free register has no gate.
proc scan_clock_source {net} {
  global scan_clock_cache
  set name [$net getName]
  if {[info exists scan_clock_cache($name)]} {
    return $scan_clock_cache($name)
  }

  set source {{} {}}
  foreach bterm [$net getBTerms] {
    set source [list [$bterm getName] {}]
  }
  if {[lindex $source 0] eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set port   [lindex [scan_clock_source [[$driver findITerm CLK] getNet]] 0]
        set source [list $port [$driver getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set source [scan_clock_source [[$driver findITerm A] getNet]]
      }
    }
  }

  set scan_clock_cache($name) $source
  return $source
}

# The flops of one clock gate in vertical strips, down one strip and up the
# next. The strip count makes the step along a strip about the strip width,
# which keeps every link short however the gate's flops spread.
proc scan_group_order {flops} {
  set xs     [lmap flop $flops { lindex $flop 1 }]
  set ys     [lmap flop $flops { lindex $flop 2 }]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count  [llength $flops]
  set strips [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]

  set by_x  [lsort -integer -index 1 $flops]
  set order {}
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set end  [expr {($strip + 1) * $count / $strips}]
    set side [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $side -index 2 [lrange $by_x $start [expr {$end - 1}]]]
    set start $end
  }
  return $order
}

# The clock gates in the order of their centres from west to east. Each
# gate's run starts at the end nearer the last flop of the run before, so
# that a chain changes gate only where the runs meet.
proc scan_chain_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }

  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
    }
    lappend centres [list $gate [expr {$sum_x / [llength $members]}]]
  }

  set order {}
  set last_x 0
  set last_y 0
  foreach entry [lsort -integer -index 1 $centres] {
    set run   [scan_group_order [dict get $groups [lindex $entry 0]]]
    set first [lindex $run 0]
    set final [lindex $run end]
    if {abs([lindex $final 1] - $last_x) + abs([lindex $final 2] - $last_y) <
        abs([lindex $first 1] - $last_x) + abs([lindex $first 2] - $last_y)} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set last_x [lindex $run end 1]
    set last_y [lindex $run end 2]
  }
  return $order
}

# A flop whose clock is held by a tie cell is a spare and joins no chain.
proc scan_clock_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set clk_flops  {}
set hclk_flops {}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  if {[scan_clock_tied $clock_net]} {
    continue
  }
  lassign [scan_clock_source $clock_net] port gate
  switch -- $port {
    clk     { lappend clk_flops  [list $inst $x $y $gate] }
    hclk    { lappend hclk_flops [list $inst $x $y $gate] }
    default { error "scan_stitch: [$inst getName] is clocked by no clock port" }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The clk flops are ordered gate by gate, and chains 0 to 14 take
# consecutive parts of that order, with counts that differ by one at most.
# Chain neighbours then share a clock gate and mostly a leaf buffer, so a
# QN to SI link sees next to no skew and needs no hold cell. The parts go to
# the chains in the order of their scan_in pins from west to east.
set clk_chains 15
set pin_order  {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set pin_x 0
  foreach bpin [[$block findBTerm "scan_in\[$chain\]"] getBPins] {
    set pin_x [[$bpin getBBox] xMin]
  }
  lappend pin_order [list $chain $pin_x]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] { lindex $entry 0 }]

set sequence [lmap flop [scan_chain_order $clk_flops] { lindex $flop 0 }]
set total    [llength $sequence]
set start    0
set chains   {}
for {set part 0} {$part < $clk_chains} {incr part} {
  set end [expr {($part + 1) * $total / $clk_chains}]
  dict set chains [lindex $pin_order $part] [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

dict set chains 15 [lmap flop [scan_chain_order $hclk_flops] { lindex $flop 0 }]

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The first flop of a chain takes scan_in and the last drives scan_out, so
# both are port registers, which must be clocked near the mean arrival. The
# early gates' groups are larger than a chain, so a chain end can fall in
# them. Such an end is swapped with the nearest flop of another gate from
# the inside of a chain.
set early_flops [dict create]
set flop_places [dict create]
foreach flop [concat $clk_flops $hclk_flops] {
  lassign $flop inst x y gate
  dict set flop_places $inst [list $x $y]
  if {$gate in $clock_early_gates} {
    dict set early_flops $inst 1
  }
}

proc scan_swap_end {chain position} {
  global chains early_flops flop_places
  set flops [dict get $chains $chain]
  set end   [lindex $flops $position]
  lassign [dict get $flop_places $end] end_x end_y
  set best {}
  set best_distance {}
  dict for {other members} $chains {
    set count [llength $members]
    for {set index 2} {$index < $count - 2} {incr index} {
      set inst [lindex $members $index]
      if {[dict exists $early_flops $inst]} {
        continue
      }
      lassign [dict get $flop_places $inst] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $other $index $inst]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "scan_stitch: no flop outside the early gates for an end of chain $chain"
  }
  lassign $best other index inst
  dict set chains $chain [lreplace $flops $position $position $inst]
  dict set chains $other [lreplace [dict get $chains $other] $index $index $end]
  puts "scan_stitch: chain $chain [expr {$position eq "end" ? "ends" : "starts"}] on [$inst getName]\
    in place of [$end getName]"
}

dict for {chain flops} $chains {
  foreach position {0 end} {
    if {[dict exists $early_flops [lindex [dict get $chains $chain] $position]]} {
      scan_swap_end $chain $position
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so each flop passes its inverse to the next. The chain
# inverts at every stage, which the scan flush expects.
dict for {chain flops} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  set index 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $qn connect $previous
    }
    incr index
  }

  # The scan output leaves its tie cell for the last flop of the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts [format "scan_stitch: chain %2d  %5d flops  %s .. %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ----------------------------------------------------------------------------
# Scan input tie
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan_stitch: scan inputs are still tied after stitching"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}
