# South-edge pins

# Read the pin order, west to east
set order_file [file normalize [file join [file dirname [info script]] .. pin_order.txt]]
set handle [open $order_file]
set pin_order {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend pin_order $line
  }
}
close $handle
puts "pins: [llength $pin_order] pins in $order_file"

# Match the order against the ports
set block [ord::get_db_block]
set ports {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $pin_order} {
    lappend missing $port
  }
}
set unknown {}
foreach pin $pin_order {
  if {$pin ni $ports} {
    lappend unknown $pin
  }
}
if {[llength $missing] || [llength $unknown]} {
  utl::error FLW 901 "pin order and ports differ: not in the order [lrange $missing 0 9], not a port [lrange $unknown 0 9]"
}

# Centre the clock and spread each side evenly
set dbu [$block getDefUnits]
set die [$block getDieArea]
set west [expr {double([$die xMin]) / $dbu}]
set east [expr {double([$die xMax]) / $dbu}]
set south [expr {double([$die yMin]) / $dbu}]
set centre [expr {($west + $east) / 2}]
set corner_gap 5.0
set clock_index [lsearch -exact $pin_order clk]
set west_pins [lrange $pin_order 0 [expr {$clock_index - 1}]]
set east_pins [lrange $pin_order [expr {$clock_index + 1}] end]
set west_step [expr {($centre - $west - $corner_gap) / ([llength $west_pins] + 0.5)}]
set east_step [expr {($east - $centre - $corner_gap) / ([llength $east_pins] + 0.5)}]
puts [format "pins: %d west of clk at %.3f um, %d east at %.3f um" \
  [llength $west_pins] $west_step [llength $east_pins] $east_step]

# Place on M5, the vertical layer above the M4 SRAM pins
set layer M5
place_pin -pin_name clk -layer $layer -location [list $centre $south] -force_to_die_boundary
set index 0
foreach pin [lreverse $west_pins] {
  incr index
  set x [expr {$centre - $index * $west_step}]
  place_pin -pin_name $pin -layer $layer -location [list $x $south] -force_to_die_boundary
}
set index 0
foreach pin $east_pins {
  incr index
  set x [expr {$centre + $index * $east_step}]
  place_pin -pin_name $pin -layer $layer -location [list $x $south] -force_to_die_boundary
}
puts "pins: [llength $pin_order] pins placed on $layer along the south edge"
