# Room beside the slot columns

# Pad every register that the slot script fixed by one site on each side
# where it has room. The columns stack one flip-flop a row at the same x,
# and without the pad the cells abutting them leave detailed routing no way
# into their pins.
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
array unset row_cells
set registers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set register [expr {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"}]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $register [$inst getName]]
  if {$register} {
    lappend registers [$inst getName]
  }
}

# A side gets a site of padding where a site or more is free. Where two
# column registers stand one site apart, only the west one pads into it.
set sides {both {} west {} east {}}
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x_lo x_hi register name
    if {!$register} {
      continue
    }
    set west 1
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] - west_hi west_register
      set gap [expr {$x_lo - $west_hi}]
      set west [expr {$gap >= 2 * $site || ($gap >= $site && !$west_register)}]
    }
    set east 1
    if {$index < $count - 1} {
      set east [expr {[lindex $cells [expr {$index + 1}] 0] - $x_hi >= $site}]
    }
    if {$west && $east} {
      dict lappend sides both $name
    } elseif {$west} {
      dict lappend sides west $name
    } elseif {$east} {
      dict lappend sides east $name
    }
  }
}
if {[llength [dict get $sides both]]} {
  set_placement_padding -left 1 -right 1 -instances [get_cells [dict get $sides both]]
}
if {[llength [dict get $sides west]]} {
  set_placement_padding -left 1 -right 0 -instances [get_cells [dict get $sides west]]
}
if {[llength [dict get $sides east]]} {
  set_placement_padding -left 0 -right 1 -instances [get_cells [dict get $sides east]]
}
puts "column_room: [llength $registers] column registers, padded on both sides [llength [dict get $sides both]], west only [llength [dict get $sides west]], east only [llength [dict get $sides east]]"
