# ============================================================================
# spare_islands.tcl : fixed spare-cell islands on a grid over the core
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Island layout
# ----------------------------------------------------------------------------

# Each island fills two rows. The lower row holds the flops and the tie
# cells, the upper row the gates. Cells stand two sites apart, since the
# placement padding of one site a side is checked on fixed cells too.
set island_rows [list \
  {flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L flop2 SDFHx2_ASAP7_75t_L
   tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L} \
  {inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R
   nand1 NAND2x1_ASAP7_75t_R nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
   aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R
   xnor XNOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}]
set tied_high {nor0 nor1 oai xnor}

set site_step   [um $site_width]
set cell_gap    [expr {2 * $site_step}]
set row_step    [um $row_height]
set island_span 0
foreach row $island_rows {
  set span 0
  foreach {role master} $row {
    incr span [expr {[[$db findMaster $master] getWidth] + $cell_gap}]
  }
  set island_span [expr {max($island_span, $span - $cell_gap)}]
}
set island_height [expr {2 * $row_step}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The SRAM row with its halo and channels, the pin band along the die edge
# and every clock gate keep islands out. Fixed cells and blockages are
# avoided by the row search below.
set keepouts {}
set sram_box {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq $sram_master} {
    set halo [um $sram_row_halo]
    set edges [list [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
    if {$sram_box eq {}} {
      set sram_box $edges
    } else {
      lassign $sram_box x0 y0 x1 y1
      set sram_box [list [expr {min($x0, [lindex $edges 0])}] $y0 [expr {max($x1, [lindex $edges 2])}] \
        [expr {max($y1, [lindex $edges 3])}]]
    }
  } elseif {[string match ICG* $master]} {
    set margin [um 1.0]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
lappend keepouts $sram_box
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die  [$block getDieArea]
set band [um $spare_edge_band]
set free_left   [expr {[$die xMin] + $band}]
set free_right  [expr {[$die xMax] - $band}]
set free_bottom [expr {max([$core yMin], [$die yMin] + $band)}]
set free_top    [expr {[$die yMax] - $band}]

# Fixed cells by row, as x intervals
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# A row span is free where a row covers it and no fixed cell lies in it or
# within the padding beside it.
proc row_free {y x0 x1} {
  global rows occupied cell_gap
  set x0 [expr {$x0 - $cell_gap}]
  set x1 [expr {$x1 + $cell_gap}]
  if {![dict exists $rows $y]} {
    return 0
  }
  set covered 0
  foreach segment [dict get $rows $y] {
    lassign $segment left right
    if {$x0 >= $left && $x1 <= $right} {
      set covered 1
    }
  }
  if {!$covered} {
    return 0
  }
  if {[dict exists $occupied $y]} {
    foreach interval [dict get $occupied $y] {
      lassign $interval left right
      if {$x0 < $right && $x1 > $left} {
        return 0
      }
    }
  }
  return 1
}

# The free island origin nearest a grid point, searched in sites along the
# row pair and then in row pairs above and below, further up where the SRAM
# row keeps the lower ones out
proc island_origin {cx cy} {
  global core site_step row_step island_span island_height keepouts
  global free_left free_right free_bottom free_top
  set x_start [expr {[$core xMin] + (($cx - $island_span / 2 - [$core xMin]) / $site_step) * $site_step}]
  set y_start [expr {[$core yMin] + (($cy - $island_height / 2 - [$core yMin]) / $row_step) * $row_step}]
  foreach row_shift {0 -1 1 -2 2 -3 3 -4 4 5 6 7 8 9 10 11 12} {
    set y [expr {$y_start + $row_shift * $row_step}]
    for {set step 0} {$step <= 120} {incr step} {
      foreach sign {1 -1} {
        set x  [expr {$x_start + $sign * $step * $site_step}]
        set x1 [expr {$x + $island_span}]
        set y1 [expr {$y + $island_height}]
        if {$x < $free_left || $x1 > $free_right || $y < $free_bottom || $y1 > $free_top} {
          continue
        }
        if {[overlaps $x $y $x1 $y1 $keepouts]} {
          continue
        }
        if {[row_free $y $x $x1] && [row_free [expr {$y + $row_step}] $x $x1]} {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The grid spans the logic above the SRAM row from one register column to
# the other, with its outer columns just outside them, and runs up to the
# pin band. Where the register columns reach down beside the row, islands at
# a pitch of their own stand beside them below the row top, since the cells
# there lie up to the width of the free column away. Each register column
# holds one island of its own, beside the row where it reaches there. With
# islands all along the columns, the port registers' clock branch of trial
# b4 l4 arrived 29 ps later than in b4_5 and was the latest of all.
set columns {}
foreach region [$block getRegions] {
  if {[string match *_column [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set columns [lsort -integer -index 0 $columns]
set inset      [expr {$island_span / 2 + $cell_gap}]
set grid_left  [expr {[lindex $columns 0 2] + $inset}]
set grid_right [expr {[lindex $columns end 0] - $inset}]
set pitch      [um $spare_pitch]
set x_count    [expr {int(ceil(double($grid_right - $grid_left) / $pitch)) + 1}]
set x_step     [expr {double($grid_right - $grid_left) / ($x_count - 1)}]

set grid_bottom [expr {[lindex $sram_box 3] + $island_height / 2 + $row_step}]
set grid_top    [expr {$free_top - $island_height / 2 - $row_step}]
set y_count     [expr {int(ceil(double($grid_top - $grid_bottom) / $pitch)) + 1}]
set y_step      [expr {double($grid_top - $grid_bottom) / ($y_count - 1)}]

set points {}
for {set j 0} {$j < $y_count} {incr j} {
  for {set i 0} {$i < $x_count} {incr i} {
    lappend points [list [expr {round($grid_left + $i * $x_step)}] [expr {round($grid_bottom + $j * $y_step)}]]
  }
}

set low_bottom [expr {$free_bottom + $island_height / 2 + $row_step}]
set low_top    [expr {[lindex $sram_box 3] - $island_height / 2 - $row_step}]
foreach column $columns x [list $grid_left $grid_right] {
  lassign $column x0 y0 x1 y1
  set beside [expr {$low_top > $low_bottom && $y0 < [lindex $sram_box 3]
    && ($x1 <= [lindex $sram_box 0] || $x0 >= [lindex $sram_box 2])}]
  set inside_x [expr {$x == $grid_left ? $x1 - $inset : $x0 + $inset}]
  if {$beside} {
    set count [expr {int(ceil(double($low_top - $low_bottom) / [um $spare_column_pitch])) + 1}]
    set step  [expr {double($low_top - $low_bottom) / max(1, $count - 1)}]
    for {set j 0} {$j < $count} {incr j} {
      lappend points [list $x [expr {round($low_top - $j * $step)}]]
    }
    lappend points [list $inside_x [expr {($low_top + $low_bottom) / 2}]]
  } else {
    lappend points [list $inside_x [expr {(max($y0, $grid_bottom) + min($y1, $grid_top)) / 2}]]
  }
}

# ----------------------------------------------------------------------------
# Units that must hold an island
# ----------------------------------------------------------------------------

# The register file and the report chain get an island at the centre of
# their cells unless a grid point already lies inside their cells' box.
foreach unit $spare_units {
  set x0 [$core xMax]
  set y0 [$core yMax]
  set x1 [$core xMin]
  set y1 [$core yMin]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "spare_islands: no cells of $unit"
  }
  set inside 0
  foreach point $points {
    lassign $point px py
    if {$px - $island_span / 2 >= $x0 && $px + $island_span / 2 <= $x1 &&
        $py - $island_height / 2 >= $y0 && $py + $island_height / 2 <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts "spare_islands: extra island at the centre of $unit"
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set island 0
foreach point $points {
  set origin [island_origin {*}$point]
  if {$origin eq {}} {
    puts [format "spare_islands: no room near (%.2f %.2f) um" \
      [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    continue
  }
  lassign $origin x y
  set name [format "%s%03d" $spare_prefix $island]

  set low  [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  $low  setSigType SIGNAL
  $high setSigType SIGNAL

  set row_y $y
  foreach row $island_rows {
    set orient [lindex [dict get $rows $row_y] 0 2]
    set cell_x $x
    foreach {role master_name} $row {
      set master [$db findMaster $master_name]
      set inst   [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set tie [expr {$role in $tied_high ? $high : $low}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$role eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {$role eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $high
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie
        }
      }
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
      set cell_x [expr {$cell_x + [$master getWidth] + $cell_gap}]
    }
    set row_y [expr {$row_y + $row_step}]
  }
  $low  setDoNotTouch 1
  $high setDoNotTouch 1
  incr island
}

global_connect
puts [format "spare_islands: %d islands of %d grid points, pitch %.2f x %.2f um" \
  $island [llength $points] [expr {$x_step / $dbu}] [expr {$y_step / $dbu}]]
