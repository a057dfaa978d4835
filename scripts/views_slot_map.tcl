# Slot map of the routed layout

set views_name views_slot_map
source [file join [file dirname [info script]] views_common.tcl]

set map_file [views_setting VIEWS_SLOT_MAP]
source [views_input VIEWS_SLOT_PLAN]
set block [views_read_layout]
set dbu [$block getDbUnitsPerMicron]

# Read a table of the run, skipping comments and the header
proc slot_table {path} {
  set rows {}
  set header 1
  foreach line [split [views_read_text $path] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {$header} {
      set header 0
      continue
    }
    lappend rows [split $line \t]
  }
  return $rows
}

# Columns as the placement laid them out
set planned_map [views_input VIEWS_SLOT_PLANNED]
set column_spans [dict create]
foreach row [slot_table [file rootname $planned_map]_columns.tsv] {
  lassign $row column x_lo x_hi
  dict set column_spans $column [list $x_lo $x_hi]
}
set shared_count [llength [lsearch -all -glob [dict keys $column_spans] shared*]]
views_note "[dict size $column_spans] columns in the run, $shared_count of them for shared registers"

# Find the scripted registers by their RTL names
lassign [slot_plan::registers $block] registers unnamed
if {[llength $unnamed]} {
  views_fail "[llength $unnamed] lane or interpolator registers match no slot rule, such as [lrange $unnamed 0 2]"
}
set members [dict create]
foreach entry $registers {
  lassign $entry column rank name inst
  dict lappend members $column [list $rank $name $inst]
}

# Number the slots as the placement script does: the shared registers in
# name order, split evenly over their columns, and in each lane column the
# interpolator's registers first, each group in name order
set columns {}
if {[dict exists $members shared]} {
  set shared [lsort -dictionary -index 1 [dict get $members shared]]
  for {set index 0} {$index < $shared_count} {incr index} {
    set first [expr {$index * [llength $shared] / $shared_count}]
    set last [expr {($index + 1) * [llength $shared] / $shared_count - 1}]
    lappend columns shared$index [lrange $shared $first $last]
  }
}
for {set lane 0} {[dict exists $members lane$lane]} {incr lane} {
  set sorted [lsort -dictionary -index 1 [dict get $members lane$lane]]
  lappend columns lane$lane [concat [lsearch -all -inline -index 0 $sorted interpolator] \
    [lsearch -all -inline -index 0 -not $sorted interpolator]]
}

# Rows from the core's south edge
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Locate every register and hold it to its planned slot
array unset planned
foreach row [slot_table $planned_map] {
  lassign $row name column slot x y orient
  set planned($name) [list $column $slot $x $y $orient]
}
set lines {}
set moved {}
set outside {}
set total 0
foreach {column entries} $columns {
  if {![dict exists $column_spans $column]} {
    views_fail "the run has no column $column"
  }
  lassign [dict get $column_spans $column] x_lo x_hi
  set slot 0
  foreach entry $entries {
    lassign $entry rank name inst
    lassign [$inst getLocation] x y
    set x_um [format %.3f [expr {double($x) / $dbu}]]
    set y_um [format %.3f [expr {double($y) / $dbu}]]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set place [list $column $slot $x_um $y_um [$inst getOrient]]
    if {![info exists planned($name)] || $planned($name) ne $place} {
      lappend moved "$name at $place, planned [expr {[info exists planned($name)] ? $planned($name) : {nowhere}}]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < round($x_lo * $dbu) || [$box xMax] > round($x_hi * $dbu) || ![$inst isFixed]} {
      lappend outside $name
    }
    lappend lines [join [list $name $column $slot $row $x_um $y_um [$inst getOrient] [[$inst getMaster] getName]] \t]
    incr slot
    incr total
  }
}
if {$total != [array size planned]} {
  views_fail "$total scripted registers in the layout, [array size planned] in the run's slot map"
}
if {[llength $moved] || [llength $outside]} {
  views_fail "[llength $moved] registers away from their planned slot and [llength $outside] outside their column or not fixed, such as [lrange [concat $moved $outside] 0 2]"
}

# Write the map
set partial [views_partial_name $map_file]
set text "# Slot map of the routed layout, written by scripts/views_slot_map.tcl from\n"
append text "# [file tail [views_setting VIEWS_DEF]] by the RTL register names and the rules of flow/slot_plan.tcl.\n"
append text "# Rows count from the core's south edge, [format %.3f [expr {double($row_height) / $dbu}]] um each.\n"
append text "register\tcolumn\tslot\trow\tx_um\ty_um\torient\tcell\n"
append text [join $lines \n]\n
views_write_text $partial $text
views_publish $partial $map_file "$total registers in [expr {[llength $columns] / 2}] columns, each at its planned slot"
