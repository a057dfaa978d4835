# Room beside the slot columns

# Pad every register that the slot script fixed by one site on each side.
# The columns stack one flip-flop a row at the same x, and without the pad
# the cells abutting them leave detailed routing no way into their pins.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend padded [$inst getName]
  }
}
if {[llength $padded]} {
  set_placement_padding -left 1 -right 1 -instances [get_cells $padded]
}
puts "column_room: [llength $padded] column registers padded by a site on each side"
