# Detailed route check

# Route again the nets of any violation that the router leaves, from their
# global routes, up to three rounds. A pin at a register file's edge was
# left with an end-of-line fault next to the macro's supply rail after
# every iteration. From the second round the nets on the cell's pins
# within 1 um of a violation are routed again too, which cleared such a
# fault in the third round of trial r22t4.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set violations [detailed_route_num_drvs]
puts "detail_routed: $violations violations left by detailed routing"
set round 0
while {$violations > 0 && $round < 3 && [file exists $report]} {
  incr round
  set handle [open $report]
  set text [read $handle]
  close $handle

  # the nets of the violations
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }

  # and from the second round the nets on pins of the cells beside them
  if {$round > 1} {
    set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
    set reach [expr {round(1.0 * $dbu)}]
    foreach {match inst_name} [regexp -all -inline {inst:(\S+)} $text] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $names} {
          continue
        }
        set pin [$iterm getBBox]
        foreach {match x0 y0 x1 y1} $boxes {
          if {[$pin xMin] < round($x1 * $dbu) + $reach && [$pin xMax] > round($x0 * $dbu) - $reach
              && [$pin yMin] < round($y1 * $dbu) + $reach && [$pin yMax] > round($y0 * $dbu) - $reach} {
            lappend names [$net getName]
            break
          }
        }
      }
    }
  }

  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "detail_routed: round $round, routing $cleared nets of the violations again: [join $names { }]"
  if {$cleared == 0} {
    break
  }
  detailed_route {*}$::all_args
  set violations [detailed_route_num_drvs]
  puts "detail_routed: round $round, $violations violations left"
}

# Stop on any violation that is left, so that no layout with a short or a
# spacing fault reaches extraction
if {$violations > 0} {
  error "detail_routed: detailed routing left $violations violations (see $report)"
}
