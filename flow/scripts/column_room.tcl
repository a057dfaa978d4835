# Room beside the slot columns

# Pad every register that the slot script fixed by one site on each side
# that no other fixed cell abuts. The columns stack one flip-flop a row at
# the same x, and without the pad the cells abutting them leave detailed
# routing no way into their pins.
set block [ord::get_db_block]
set west_edges {}
set east_edges {}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict set west_edges [list [$box yMin] [$box xMin]] 1
  dict set east_edges [list [$box yMin] [$box xMax]] 1
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set sides {both {} west {} east {}}
foreach inst $registers {
  set box [$inst getBBox]
  set west [expr {![dict exists $east_edges [list [$box yMin] [$box xMin]]]}]
  set east [expr {![dict exists $west_edges [list [$box yMin] [$box xMax]]]}]
  if {$west && $east} {
    dict lappend sides both [$inst getName]
  } elseif {$west} {
    dict lappend sides west [$inst getName]
  } elseif {$east} {
    dict lappend sides east [$inst getName]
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
