# Spare cell islands

set spare_flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $spare_flow_dir spare_plan.tcl]
source [file join $spare_flow_dir slot_plan.tcl]

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_prefix $spare_plan::prefix

# find the masters in the flow's first threshold flavour
set spare_flavour [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
proc spare_master {db kind flavour} {
  set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_ASAP7_75t_$flavour"
  }
  return $master
}

# Island contents in placing order. The tie-low cell goes first, so that it
# stands in the middle of the inputs it drives, and the flip-flops next,
# because they are the widest.
set spare_cells [list [list $spare_plan::tie_low [spare_master $spare_db $spare_plan::tie_low $spare_flavour]]]
foreach {kind count} $spare_plan::island_cells {
  set master [spare_master $spare_db $kind $spare_flavour]
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $kind $master]
  }
}
lappend spare_cells [list $spare_plan::tie_high [spare_master $spare_db $spare_plan::tie_high $spare_flavour]]

# List the row pieces. Rows stop at each macro's halo, so an island on row
# sites stays off the macros and their halos.
set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set ::spare_rows {}
array unset ::spare_taken
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
  set ::spare_taken([$box yMin]) {}
}

# Mark the sites of fixed cells, such as taps and end caps, as taken
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[info exists ::spare_taken([$box yMin])]} {
    lappend ::spare_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Keep a site free beside every slot register, where the slot columns pad
# their flip-flops for pin access
lassign [slot_plan::registers $spare_block] slot_found slot_errors
foreach entry $slot_found {
  set box [[lindex $entry 3] getBBox]
  if {[info exists ::spare_taken([$box yMin])]} {
    lappend ::spare_taken([$box yMin]) [list [expr {[$box xMin] - $spare_site}] [expr {[$box xMax] + $spare_site}]]
  }
}
puts "spares: [llength $::spare_rows] row pieces, [llength $slot_found] slot registers kept clear"

# Find the free place of a given width nearest to an anchor, on whole
# sites of a row piece. Rows are tried in order of their distance from the
# anchor, and the search ends once a row lies further than the best place.
proc spare_find_place {width anchor_x anchor_y rows site} {
  set best {}
  set best_distance 0
  foreach piece $rows {
    lassign $piece distance_y y_lo y_hi x_lo x_hi orient
    if {$best ne {} && $distance_y >= $best_distance} {
      break
    }
    set start $x_lo
    set spans [lsort -integer -index 0 $::spare_taken($y_lo)]
    lappend spans [list $x_hi $x_hi]
    foreach span $spans {
      lassign $span taken_lo taken_hi
      set free_lo $start
      set free_hi [expr {min($taken_lo, $x_hi)}]
      set start [expr {max($start, $taken_hi)}]
      set free_lo [expr {$x_lo + (($free_lo - $x_lo + $site - 1) / $site) * $site}]
      if {$free_hi - $free_lo < $width} {
        continue
      }
      set x [expr {$x_lo + round(double($anchor_x - $width / 2 - $x_lo) / $site) * $site}]
      set x [expr {max($free_lo, min($x, $x_lo + (($free_hi - $width - $x_lo) / $site) * $site))}]
      set distance [expr {hypot($x + $width / 2.0 - $anchor_x, $distance_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $y_lo $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the point nearest to a grid point, on the centre line of a row,
# that keeps the clearance from every macro. In each row piece a macro rules
# out the x span where the row passes within the clearance of it.
proc spare_anchor {grid_x grid_y rows macros clearance} {
  set best {}
  set best_distance 0
  foreach piece $rows {
    lassign $piece y_lo y_hi x_lo x_hi
    set y [expr {($y_lo + $y_hi) / 2}]
    set allowed [list [list $x_lo $x_hi]]
    foreach box $macros {
      lassign $box box_x_lo box_y_lo box_x_hi box_y_hi
      set gap [expr {max($box_y_lo - $y, 0, $y - $box_y_hi)}]
      if {$gap >= $clearance} {
        continue
      }
      set reach [expr {int(ceil(sqrt(double($clearance) * $clearance - double($gap) * $gap)))}]
      set cut_lo [expr {$box_x_lo - $reach}]
      set cut_hi [expr {$box_x_hi + $reach}]
      set kept {}
      foreach span $allowed {
        lassign $span lo hi
        if {$cut_lo > $lo} {
          lappend kept [list $lo [expr {min($hi, $cut_lo)}]]
        }
        if {$cut_hi < $hi} {
          lappend kept [list [expr {max($lo, $cut_hi)}] $hi]
        }
      }
      set allowed [lmap span $kept {if {[lindex $span 1] > [lindex $span 0]} {set span} else continue}]
    }
    foreach span $allowed {
      lassign $span lo hi
      set x [expr {max($lo, min($hi, $grid_x))}]
      set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# collect the macro outlines
set spare_macros {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_clearance [expr {int($spare_plan::macro_clearance_um * $spare_dbu)}]

# Take the clock port's net, which the clock tree script later moves onto
# the end of its trunk with every other register
set spare_clock_net [[$spare_block findBTerm clk] getNet]
if {$spare_clock_net eq "NULL"} {
  error "spares: the clk port has no net"
}

# Place the islands at the centres of the grid, each cell on the free site
# nearest to its island's centre
set spare_pitch_x [expr {double([$spare_core dx]) / $spare_plan::grid_columns}]
set spare_pitch_y [expr {double([$spare_core dy]) / $spare_plan::grid_rows}]
set spare_kept {}
set spare_flops {}
set spare_tie_nets {}
set spare_islands {}
for {set row 0} {$row < $spare_plan::grid_rows} {incr row} {
  for {set column 0} {$column < $spare_plan::grid_columns} {incr column} {
    set grid_x [expr {int([$spare_core xMin] + ($column + 0.5) * $spare_pitch_x)}]
    set grid_y [expr {int([$spare_core yMin] + ($row + 0.5) * $spare_pitch_y)}]
    set island ${spare_prefix}${column}_${row}
    set anchor [spare_anchor $grid_x $grid_y $::spare_rows $spare_macros $spare_clearance]
    if {$anchor eq {}} {
      error "spares: no row keeps the macro clearance for island $island"
    }
    lassign $anchor anchor_x anchor_y
    if {hypot($anchor_x - $grid_x, $anchor_y - $grid_y) > $spare_dbu} {
      puts [format "spares: island %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, clear of the macros" $island \
        [expr {$grid_x / double($spare_dbu)}] [expr {$grid_y / double($spare_dbu)}] \
        [expr {$anchor_x / double($spare_dbu)}] [expr {$anchor_y / double($spare_dbu)}]]
    }

    # rank the rows by their distance from the island's centre
    set rows {}
    foreach piece $::spare_rows {
      lassign $piece y_lo y_hi
      lappend rows [list [expr {abs(($y_lo + $y_hi) / 2 - $anchor_y)}] {*}$piece]
    }
    set rows [lsort -integer -index 0 $rows]

    # make the island's tie net
    set tie_net [odb::dbNet_create $spare_block ${island}_low]
    lappend spare_tie_nets ${island}_low

    set box {}
    array unset counts
    foreach cell $spare_cells {
      lassign $cell kind master
      set index [incr counts($kind)]
      set name ${island}_${kind}_[expr {$index - 1}]
      set width [$master getWidth]
      set place [spare_find_place $width $anchor_x $anchor_y $rows $spare_site]
      if {$place eq {}} {
        error "spares: no free site for $name near ([expr {$anchor_x / double($spare_dbu)}], [expr {$anchor_y / double($spare_dbu)}]) um"
      }
      lassign $place x y orient
      lappend ::spare_taken($y) [list $x [expr {$x + $width}]]

      set inst [odb::dbInst_create $spare_block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED

      # tie every input, and clock the flip-flops from the clock port
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && $kind eq $spare_plan::tie_low} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $spare_clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }

      if {[string match SDF* $kind]} {
        lappend spare_flops $name
      } else {
        lappend spare_kept $name
      }
      set cell_box [$inst getBBox]
      if {$box eq {}} {
        set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
          [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
      }
    }
    lappend spare_islands [list $island {*}$box]
  }
}

# Keep the logic spares and their ties through repair and the tree. The
# flip-flops stay free, because the tree builder stops on a flip-flop that
# may not be touched.
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets $spare_tie_nets]
puts "spares: [llength $spare_islands] islands, [llength $spare_kept] logic spares and ties kept from changes, [llength $spare_flops] flip-flops on [$spare_clock_net getName]"

# measure the spares' share of the standard-cell area, taps and fill aside
set spare_area 0.0
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set spare_share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %.1f um2 of %.1f um2 of standard cells, %.2f%%" $spare_area $cell_area $spare_share]
if {$spare_share < $spare_plan::area_share_min || $spare_share > $spare_plan::area_share_max} {
  error [format "spares: %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" \
    $spare_share $spare_plan::area_share_min $spare_plan::area_share_max]
}

# Measure the reach over the rows, at 1 um steps along each row's centre
# line: the largest distance from a row point to the nearest island outline
set points {}
foreach piece $::spare_rows {
  lassign $piece y_lo y_hi x_lo x_hi
  set y [expr {($y_lo + $y_hi) / 2}]
  for {set x $x_lo} {$x < $x_hi} {incr x $spare_dbu} {
    lappend points [list $x $y]
  }
  lappend points [list $x_hi $y]
}
lassign [spare_plan::reach $points $spare_islands] worst worst_x worst_y
set worst_um [expr {$worst / $spare_dbu}]
puts [format "spares: every row site within %.1f um of an island, the furthest at (%.1f, %.1f) um" $worst_um \
  [expr {$worst_x / double($spare_dbu)}] [expr {$worst_y / double($spare_dbu)}]]
if {$worst_um > $spare_plan::reach_um} {
  error [format "spares: a row site lies %.1f um from the nearest island, more than %.1f um" $worst_um $spare_plan::reach_um]
}
