# Bit-slice slots

source [file join [file dirname [file dirname [file normalize [info script]]]] slot_plan.tcl]

set slot_block [ord::get_db_block]
set dbu [$slot_block getDbUnitsPerMicron]

# sort registers into columns by their RTL names
lassign [slot_plan::registers $slot_block] slot_found slot_errors
array unset slot_members
foreach entry $slot_found {
  lassign $entry column rank name inst
  lappend slot_members($column) [list $rank $name $inst]
}
if {[llength $slot_errors] > 0} {
  foreach message [lrange $slot_errors 0 19] {
    puts "slots: ERROR $message"
  }
  error "slots: [llength $slot_errors] registers of the lanes or the interpolator match no slot rule"
}

# check that lanes and interpolator columns pair up
set lane_count 0
while {[info exists slot_members(lane$lane_count)]} {
  incr lane_count
}
foreach column [array names slot_members] {
  if {[regexp {^lane(\d+)$} $column -> lane] && $lane >= $lane_count} {
    error "slots: registers of lane $lane, but lanes 0 to [expr {$lane_count - 1}] only"
  }
}
if {$lane_count == 0} {
  error "slots: no register of any match lane was found"
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set ranks [lsort -unique [lmap member $slot_members(lane$lane) {lindex $member 0}]]
  if {$ranks ne {interpolator lane}} {
    error "slots: column $lane holds only $ranks registers"
  }
}

# find the band between the west and the east macros
set core [$slot_block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_lo [$core xMin]
set band_hi [$core xMax]
set keepout [expr {int($slot_plan::macro_keepout_um * $dbu)}]
foreach inst [$slot_block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
    set band_lo [expr {max($band_lo, [$box xMax] + $keepout)}]
  } else {
    set band_hi [expr {min($band_hi, [$box xMin] - $keepout)}]
  }
}
if {$band_hi <= $band_lo} {
  error "slots: macros leave no band between them for the columns"
}

# Columns are at least two flops and a tap wide, so that a flop fits beside
# any tap
set widest 0
foreach entry $slot_found {
  set widest [expr {max($widest, [[[lindex $entry 3] getMaster] getWidth])}]
}
set fixed_width 0
foreach inst [$slot_block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set fixed_width [expr {max($fixed_width, [[$inst getMaster] getWidth])}]
  }
}
set column_min_width [expr {2 * $widest + $fixed_width}]

# The columns must hold their registers and the logic between them at the
# column density, so the region is sized by area and centred on the band.
# Where it is wider than the band, its outer columns run below the macros.
set slot_area 0
foreach inst [$slot_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp $slot_plan::scope [string map {\\ "" / .} [$inst getName]]]} {
    incr slot_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set region_width [expr {max(int($slot_area / ($slot_plan::column_density * [$core dy])), ($lane_count + 1) * $column_min_width)}]
set region_lo [expr {max([$core xMin], ($band_lo + $band_hi - $region_width) / 2)}]
set region_hi [expr {min([$core xMax], $region_lo + $region_width)}]
puts [format "slots: %.0f um2 of lane and interpolator cells at %.0f%% need x %.2f to %.2f um, between macros at %.2f and %.2f um" \
  [expr {$slot_area / double($dbu) / $dbu}] [expr {100 * $slot_plan::column_density}] \
  [expr {$region_lo / double($dbu)}] [expr {$region_hi / double($dbu)}] \
  [expr {$band_lo / double($dbu)}] [expr {$band_hi / double($dbu)}]]

# list the row pieces that the macros left, and what occupies them
set row_pieces {}
array unset occupied
foreach row [$slot_block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $region_lo && [$box xMin] < $region_hi} {
    lappend row_pieces [list [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box xMax]]
    set occupied([$box yMin]) {}
  }
}
set row_pieces [lsort -integer -decreasing -index 0 $row_pieces]
foreach inst [$slot_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $region_lo || [$box xMin] >= $region_hi} {
    continue
  }
  foreach piece $row_pieces {
    lassign $piece y_lo y_hi
    if {[$box yMin] < $y_hi && [$box yMax] > $y_lo} {
      lappend occupied($y_lo) [list [$box xMin] [$box xMax]]
    }
  }
}

set column_limit [expr {($region_hi - $region_lo) / $column_min_width}]

# split the shared registers over columns of about a lane's size
set lane_total 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  incr lane_total [llength $slot_members(lane$lane)]
}
set lane_mean [expr {double($lane_total) / $lane_count}]
set shared_list {}
if {[info exists slot_members(shared)]} {
  set shared_list [lsort -dictionary -index 1 $slot_members(shared)]
}
set shared_columns 0
if {[llength $shared_list] > 0} {
  set shared_columns [expr {max(1, min(round([llength $shared_list] / $lane_mean), $column_limit - $lane_count))}]
}
set column_count [expr {$shared_columns + $lane_count}]
set column_width [expr {($region_hi - $region_lo) / $column_count}]

# find each column's rows, and how many flops it can hold
set column_rows {}
set capacities {}
for {set index 0} {$index < $column_count} {incr index} {
  set low [expr {$region_lo + $index * $column_width}]
  set high [expr {$low + $column_width}]
  set rows {}
  foreach piece $row_pieces {
    set overlap [expr {min($high, [lindex $piece 5]) - max($low, [lindex $piece 4])}]
    if {$overlap >= 0.6 * $column_width} {
      lappend rows $piece
    }
  }
  lappend column_rows $rows
  lappend capacities [expr {int([llength $rows] * $slot_plan::stack_fill) * ($column_width / $widest)}]
}

# give the shared columns shares of the shared registers by capacity
set column_names {}
set column_list {}
set shared_capacity 0
foreach capacity [lrange $capacities 0 [expr {$shared_columns - 1}]] {
  incr shared_capacity $capacity
}
set first 0
set taken_capacity 0
for {set index 0} {$index < $shared_columns} {incr index} {
  incr taken_capacity [lindex $capacities $index]
  set last [expr {$index == $shared_columns - 1 ? [llength $shared_list] - 1 : [llength $shared_list] * $taken_capacity / $shared_capacity - 1}]
  lappend column_names shared$index
  lappend column_list [lrange $shared_list $first $last]
  set first [expr {$last + 1}]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend column_names lane$lane
  lappend column_list [lsort -dictionary -index 1 $slot_members(lane$lane)]
}

# order each lane column: interpolator registers first, then the lane's
set ordered {}
foreach members $column_list {
  set first [lsearch -all -inline -index 0 $members interpolator]
  set second [lsearch -all -inline -index 0 -not $members interpolator]
  lappend ordered [concat $first $second]
}
set column_list $ordered

# place a flop near x in one row, sliding by whole sites past any cell
proc slot_free_x {row_y x width site origin low high} {
  upvar occupied occupied
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $low || $candidate + $width > $high} {
        continue
      }
      set clash 0
      foreach span $occupied($row_y) {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lappend occupied($row_y) [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  return ""
}

# place each column in stacks of flops, bits in name order from north
set map_lines {}
set column_lines {}
set column_index 0
set placed_total 0
foreach column $column_names members $column_list rows $column_rows {
  set low [expr {$region_lo + $column_index * $column_width}]
  set high [expr {$low + $column_width}]
  set count [llength $members]
  set row_count [llength $rows]
  if {$row_count == 0} {
    error "slots: no row spans column $column"
  }
  set stacks [expr {int(ceil($count / ($row_count * $slot_plan::stack_fill)))}]
  set per_stack [expr {int(ceil(double($count) / $stacks))}]
  if {$stacks * $widest > $column_width} {
    error "slots: column $column needs $stacks stacks of flops, more than its [expr {$column_width / double($dbu)}] um hold"
  }
  set row_step [expr {max(1, int($row_count * (1.0 + $slot_plan::stack_fill) / 2 / $per_stack))}]
  set row_first [expr {max(0, ($row_count - ($per_stack - 1) * $row_step - 1) / 2)}]

  set slot 0
  foreach member $members {
    lassign $member rank name inst
    set stack [expr {$slot / $per_stack}]
    if {$slot % $per_stack == 0} {
      set row_index $row_first
    }
    set width [[$inst getMaster] getWidth]
    set centre [expr {$low + ($stack * 2 + 1) * $column_width / (2 * $stacks)}]

    # take the next row down where the flop fits
    set x ""
    while {$x eq "" && $row_index < $row_count} {
      lassign [lindex $rows $row_index] y_lo y_hi orient site origin row_end
      set x [slot_free_x $y_lo [expr {$centre - $width / 2}] $width $site $origin \
        [expr {max($low, $origin)}] [expr {min($high, $row_end)}]]
      if {$x eq ""} {
        incr row_index
      }
    }
    if {$x eq ""} {
      error "slots: no free site for $name in column $column"
    }
    incr row_index $row_step
    $inst setOrient $orient
    $inst setLocation $x $y_lo
    $inst setPlacementStatus FIRM
    lappend map_lines [format "%s\t%s\t%d\t%.3f\t%.3f\t%s" $name $column $slot \
      [expr {$x / double($dbu)}] [expr {$y_lo / double($dbu)}] $orient]
    incr slot
  }
  lappend column_lines [format "%s\t%.3f\t%.3f\t%d\t%d" $column \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $stacks $count]
  puts [format "slots: column %-8s %4d registers in %d stacks, x %.2f to %.2f um" \
    $column $count $stacks [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  incr placed_total $count
  incr column_index
}

# write the slot map beside the flow's results
if {[info exists ::env(SLOT_MAP)]} {
  set map_file $::env(SLOT_MAP)
} else {
  set map_file [file join $::env(RESULTS_DIR) slot_map.tsv]
}
set columns_file [file rootname $map_file]_columns.tsv
set channel [open $map_file w]
puts $channel "# Slot map written by flow/scripts/slots.tcl"
puts $channel "register\tcolumn\tslot\tx_um\ty_um\torient"
puts $channel [join $map_lines \n]
close $channel
set channel [open $columns_file w]
puts $channel "# Slot columns written by flow/scripts/slots.tcl"
puts $channel "column\tx_lo_um\tx_hi_um\tstacks\tregisters"
puts $channel [join $column_lines \n]
close $channel
puts "slots: $placed_total registers fixed in [llength $column_names] columns, map in $map_file"
