# ============================================================================
# scan_stitch.tcl : stitch the scan flops into 16 chains by location
# ============================================================================

set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc scan_clock_port {net} {
  global scan_clock_cache
  set name [$net getName]
  if {[info exists scan_clock_cache($name)]} {
    return $scan_clock_cache($name)
  }

  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set port [scan_clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set port [scan_clock_port [[$driver findITerm A] getNet]]
      }
    }
  }

  set scan_clock_cache($name) $port
  return $port
}

# Down the west half of a region and up its east half, so that both ends of
# the chain lie at the north edge beside the scan pins.
proc scan_chain_order {flops} {
  set by_x   [lsort -integer -index 1 $flops]
  set half   [expr {[llength $by_x] / 2}]
  set west   [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east   [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $west $east] { lindex $flop 0 }]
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
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk     { lappend clk_flops  [list $inst $x $y] }
    hclk    { lappend hclk_flops [list $inst $x $y] }
    default { error "scan_stitch: [$inst getName] is clocked by no clock port" }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 to 14 take vertical stripes of the clk flops, with counts that
# differ by one at most. The stripes go to the chains in the order of their
# scan_in pins from west to east.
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

set by_x  [lsort -integer -index 1 $clk_flops]
set total [llength $by_x]
set start 0
set chains {}
for {set stripe 0} {$stripe < $clk_chains} {incr stripe} {
  set end [expr {($stripe + 1) * $total / $clk_chains}]
  dict set chains [lindex $pin_order $stripe] [scan_chain_order [lrange $by_x $start [expr {$end - 1}]]]
  set start $end
}

dict set chains 15 [scan_chain_order $hclk_flops]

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
