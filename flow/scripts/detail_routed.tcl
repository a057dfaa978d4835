# Detailed route check

# Route again the nets of any violation that the router leaves, once, from
# their global routes. A pin at a register file's edge was left with an
# end-of-line fault next to the macro's supply rail after every iteration.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "detail_routed: $violations violations left by detailed routing"
if {$violations > 0 && [file exists $report]} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "detail_routed: routing $cleared nets of the violations again: [join $names { }]"
  if {$cleared > 0} {
    detailed_route {*}$::all_args
    set violations [detailed_route_num_drvs]
    puts "detail_routed: $violations violations left after routing them again"
  }
}

# Stop on any violation that is left, so that no layout with a short or a
# spacing fault reaches extraction
if {$violations > 0} {
  error "detail_routed: detailed routing left $violations violations (see $report)"
}
