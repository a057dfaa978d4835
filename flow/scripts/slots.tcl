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
# Where it is wider than the band, it starts at the band's west edge and its
# east columns run below the macros there. The rows below the line-buffer
# banks carry the window read bus and the banks' pin channels, and columns
# placed there overflowed M2.
set slot_area 0
foreach inst [$slot_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp $slot_plan::scope [string map {\\ "" / .} [$inst getName]]]} {
    incr slot_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set region_width [expr {max(int($slot_area / ($slot_plan::column_density * [$core dy])), ($lane_count + 1) * $column_min_width)}]
set region_lo [expr {max([$core xMin], $band_lo, ($band_lo + $band_hi - $region_width) / 2)}]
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
  if {[$box xMax] > $region_lo && [$box xMin] < [$core xMax]} {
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
  if {[$box xMax] <= $region_lo || [$box xMin] >= [$core xMax]} {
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

# count the rows that cover each x, in steps of a site
set site [lindex $row_pieces 0 3]
set row_profile {}
for {set x $region_lo} {$x < [$core xMax]} {incr x $site} {
  set count 0
  foreach piece $row_pieces {
    if {[lindex $piece 4] <= $x && [lindex $piece 5] > $x} {
      incr count
    }
  }
  lappend row_profile $count
}
set row_area 0
foreach count [lrange $row_profile 0 [expr {($region_hi - $region_lo) / $site - 1}]] {
  incr row_area $count
}

# Give each column the span over which the rows hold its share of the
# registers at the region's mean density, so that columns below a macro,
# where fewer rows run, grow wider. No column is narrower than its minimum.
# Where the minimum widths overrun the region, it grows east.
set column_names {}
set column_list {}
for {set index 0} {$index < $shared_columns} {incr index} {
  set first [expr {$index * [llength $shared_list] / $shared_columns}]
  set last [expr {($index + 1) * [llength $shared_list] / $shared_columns - 1}]
  lappend column_names shared$index
  lappend column_list [lrange $shared_list $first $last]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend column_names lane$lane
  lappend column_list [lsort -dictionary -index 1 $slot_members(lane$lane)]
}

# walk east until the rows passed hold the column's share
set register_total [llength $slot_found]
set bounds {}
set step 0
foreach members $column_list {
  set target [expr {double([llength $members]) / $register_total * $row_area}]
  set taken 0.0
  set first_step $step

  # A column that needs several stacks is a flop wider than them, so that
  # they fit whatever tap stands among them.
  set rows_here [lindex $row_profile [expr {min($step, [llength $row_profile] - 1)}]]
  set needed [expr {int(ceil([llength $members] * $slot_plan::stack_row_step / (max($rows_here, 1) * $slot_plan::stack_fill)))}]
  set min_width [expr {max($column_min_width, ($needed + 1) * $widest + $fixed_width)}]
  set min_steps [expr {int(ceil(double($min_width) / $site))}]
  while {$step < [llength $row_profile] && ($taken < $target || $step - $first_step < $min_steps)} {
    set taken [expr {$taken + [lindex $row_profile $step]}]
    incr step
  }
  lappend bounds [list [expr {$region_lo + $first_step * $site}] [expr {$region_lo + $step * $site}]]
}
if {$taken < $target} {
  error "slots: the columns need more than the core's width east of [expr {$region_lo / double($dbu)}] um"
}
set region_hi [lindex $bounds end 1]

# find each column's rows
set column_rows {}
foreach bound $bounds {
  lassign $bound low high
  set rows {}
  foreach piece $row_pieces {
    set overlap [expr {min($high, [lindex $piece 5]) - max($low, [lindex $piece 4])}]
    if {$overlap >= 0.6 * ($high - $low)} {
      lappend rows $piece
    }
  }
  lappend column_rows $rows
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
foreach column $column_names members $column_list rows $column_rows bound $bounds {
  lassign $bound low high
  set column_width [expr {$high - $low}]
  set count [llength $members]
  set row_count [llength $rows]
  if {$row_count == 0} {
    error "slots: no row spans column $column"
  }
  # find the x spans of the column that no fixed cell blocks in any row
  set blocked {}
  foreach row $rows {
    foreach span $occupied([lindex $row 0]) {
      if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
        lappend blocked $span
      }
    }
  }
  set free_spans {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    if {[lindex $span 0] > $start} {
      lappend free_spans [list $start [lindex $span 0]]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  if {$start < $high} {
    lappend free_spans [list $start $high]
  }

  # Stacks stand in those spans, as many as the width holds, so that a
  # column's flops are spread rather than packed into one stack. The stacks
  # take the outermost places, and each starts a row below the one before,
  # so that they take turns in the rows and never form one wall two flops
  # wide.
  set stack_places {}
  foreach span $free_spans {
    lassign $span span_lo span_hi
    set fit [expr {($span_hi - $span_lo) / $widest}]
    for {set index 0} {$index < $fit} {incr index} {
      lappend stack_places [expr {$span_lo + $index * ($span_hi - $span_lo) / $fit}]
    }
  }
  set needed [expr {int(ceil($count * $slot_plan::stack_row_step / ($row_count * $slot_plan::stack_fill)))}]

  # Where a tap splits the column too finely, spread the stacks evenly over
  # it and let each flop slide past the tap in the rows that have one
  if {[llength $stack_places] < $needed && $needed > 1} {
    set stack_places {}
    for {set index 0} {$index < $needed} {incr index} {
      lappend stack_places [expr {$low + $index * ($high - $low - $widest) / ($needed - 1)}]
    }
  }
  set stacks [expr {min([llength $stack_places], $count, max($needed, $column_width / ($widest + $fixed_width)))}]
  if {$stacks < $needed} {
    error "slots: column $column needs $needed stacks of flops, and its [expr {$column_width / double($dbu)}] um hold [llength $stack_places]"
  }
  set chosen {}
  for {set stack 0} {$stack < $stacks} {incr stack} {
    set place 0
    if {$stacks > 1} {
      set place [expr {round(double($stack) * ([llength $stack_places] - 1) / ($stacks - 1))}]
    }
    lappend chosen [lindex $stack_places $place]
  }
  set per_stack [expr {int(ceil(double($count) / $stacks))}]
  set row_step [expr {max(1, int($row_count * (1.0 + $slot_plan::stack_fill) / 2 / $per_stack))}]
  set row_first [expr {max(0, int($row_count - ($per_stack - 1) * $row_step - 1) / 2)}]

  set slot 0
  foreach member $members {
    lassign $member rank name inst
    set stack [expr {$slot / $per_stack}]
    set stack_first [expr {$row_first + $stack % $row_step}]
    if {$slot % $per_stack == 0} {
      set row_index $stack_first
    }
    set row_index [expr {max($row_index, $stack_first + int(($slot % $per_stack) * $row_step))}]
    set width [[$inst getMaster] getWidth]
    set stack_x [lindex $chosen $stack]

    # take the next row down where the flop fits
    set x ""
    while {$x eq "" && $row_index < $row_count} {
      lassign [lindex $rows $row_index] y_lo y_hi orient site origin row_end
      set x [slot_free_x $y_lo $stack_x $width $site $origin \
        [expr {max($low, $origin)}] [expr {min($high, $row_end)}]]
      if {$x eq ""} {
        incr row_index
      }
    }
    if {$x eq ""} {
      error "slots: no free site for $name in column $column"
    }
    incr row_index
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
