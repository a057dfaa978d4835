# Slot placement check

set check_name check_slots
source [file join [file dirname [info script]] check_common.tcl]

set map_file [check_input CHECK_SLOT_MAP]
set columns_file [file rootname $map_file]_columns.tsv
source [check_input CHECK_SLOT_PLAN]
set block [check_read_def [check_input CHECK_DEF]]

# read the columns and the slot map
proc read_table {file} {
  if {![file readable $file]} {
    check_fail input "$file can't be read"
    check_finish
  }
  set handle [open $file]
  set rows {}
  set header 1
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {$header} {
      set header 0
      continue
    }
    lappend rows [split $line \t]
  }
  close $handle
  return $rows
}
array unset column_span
foreach row [read_table $columns_file] {
  lassign $row column x_lo x_hi stacks registers
  set column_span($column) [list $x_lo $x_hi $stacks $registers]
}
array unset planned
set column_slots [dict create]
foreach row [read_table $map_file] {
  lassign $row register column slot x y orient
  set planned($register) [list $column $slot $x $y $orient]
  dict lappend column_slots $column [list $slot $register $x $y]
}
check_expect slot_map [expr {[array size planned] > 0 && [array size column_span] > 0}] \
  "[array size planned] registers in [array size column_span] columns"

# lanes come in one column each, numbered from 0
set lanes [lsort -dictionary [array names column_span lane*]]
set expected {}
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  lappend expected lane$lane
}
check_expect lane_columns [expr {[llength $lanes] > 0 && $lanes eq $expected}] "columns [join $lanes { }]"
set shared [array names column_span shared*]
set west_of_lanes 1
foreach column $shared {
  if {[lindex $column_span($column) 1] > [lindex $column_span(lane0) 0] + 1e-3} {
    set west_of_lanes 0
  }
}
check_expect shared_columns [expr {$west_of_lanes}] "[llength $shared] shared interpolator columns west of lane 0"

# each register of a lane or the interpolator is in its planned slot
set dbu $check_dbu
set unplanned {}
set moved {}
set loose {}
set outside {}
set wrong_column {}
set found [dict create]
lassign [slot_plan::registers $block] registers unnamed
foreach entry $registers {
  lassign $entry column rank register inst
  if {![info exists planned($register)]} {
    lappend unplanned $register
    continue
  }
  dict set found $register 1
  lassign $planned($register) planned_column slot_index x y orient
  if {$column eq "shared" ? ![string match shared* $planned_column] : $column ne $planned_column} {
    lappend wrong_column "$register ($planned_column, rule $column)"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - round($x * $dbu)) > 0 || abs($inst_y - round($y * $dbu)) > 0 || [$inst getOrient] ne $orient} {
    lappend moved [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $register \
      [check_um $inst_x] [check_um $inst_y] [$inst getOrient] $x $y $orient]
  }
  if {![$inst isFixed]} {
    lappend loose $register
  }
  lassign $column_span($planned_column) x_lo x_hi
  set box [$inst getBBox]
  if {[check_um [$box xMin]] < $x_lo - 1e-3 || [check_um [$box xMax]] > $x_hi + 1e-3} {
    lappend outside $register
  }
}
set missing {}
foreach register [array names planned] {
  if {![dict exists $found $register]} {
    lappend missing $register
  }
}
check_expect slot_rules [expr {[llength $unnamed] == 0}] \
  "[llength $unnamed] registers match no slot rule [lrange $unnamed 0 2]"
check_expect slot_coverage [expr {[llength $unplanned] == 0}] \
  "[llength $unplanned] lane or interpolator registers have no slot [lrange $unplanned 0 2]"
check_expect slot_present [expr {[llength $missing] == 0}] \
  "[llength $missing] planned registers are not in the layout [lrange $missing 0 2]"
check_expect slot_column [expr {[llength $wrong_column] == 0}] \
  "[llength $wrong_column] registers planned in a column that their name does not give [lrange $wrong_column 0 2]"
check_expect slot_location [expr {[llength $moved] == 0}] \
  "[expr {[dict size $found] - [llength $moved]}] of [dict size $found] registers at their planned place and orientation [lrange $moved 0 2]"
check_expect slot_fixed [expr {[llength $loose] == 0}] "[llength $loose] slot registers not fixed [lrange $loose 0 2]"
check_expect slot_inside [expr {[llength $outside] == 0}] "[llength $outside] registers outside their column [lrange $outside 0 2]"

# bits in name order along each column: slots follow the rule order, and
# run from north to south in each stack
set disordered {}
dict for {column entries} $column_slots {
  set by_slot [lsort -integer -index 0 $entries]
  set names [lmap entry $by_slot {lindex $entry 1}]
  if {[string match lane* $column]} {
    set first {}
    set second {}
    foreach name $names {
      if {[regexp [lindex $slot_plan::lane_rules 0 1] $name]} {
        lappend first $name
      } else {
        lappend second $name
      }
    }
    set rule_order [concat [lsort -dictionary $first] [lsort -dictionary $second]]
  } else {
    set rule_order [lsort -dictionary $names]
  }
  if {$names ne $rule_order} {
    lappend disordered "$column (slot order)"
    continue
  }
  lassign $column_span($column) x_lo x_hi stacks registers
  set per_stack [expr {int(ceil(double($registers) / $stacks))}]
  set previous ""
  foreach entry $by_slot {
    lassign $entry slot name x y
    if {$slot % $per_stack != 0 && $previous ne "" && $y >= [lindex $previous 3]} {
      lappend disordered "$column (slot $slot not south of slot [lindex $previous 0])"
      break
    }
    set previous $entry
  }
}
check_expect bit_order [expr {[llength $disordered] == 0}] \
  "[expr {[dict size $column_slots] - [llength $disordered]}] of [dict size $column_slots] columns in name order from north to south [lrange $disordered 0 2]"

check_finish
