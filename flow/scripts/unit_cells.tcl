# Cells per unit

# Count cells by the unit instance that begins their name. Cells outside
# every unit are the top's own after synthesis, and mostly buffers that
# repair added once the design is placed.
set block [ord::get_db_block]
set stage [expr {[llength [$block getRows]] ? "placed" : "synthesized"}]
set dbu [$block getDefUnits]
set counts {}
set areas {}
set lanes {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set unit "(outside units)"
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^u_match_array\.g_lane\[(\d+)\]\.} $name -> lane]} {
    dict incr lanes "lane $lane"
  }
}

# Write the table
set report [file join $::env(REPORTS_DIR) unit_cells_$stage.txt]
set handle [open $report w]
puts $handle [format "%-22s %8s %10s" unit cells "area um2"]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $handle [format "%-22s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $handle [format "%-22s %8d %10.1f" total $total $total_area]
foreach lane [lsort -dictionary [dict keys $lanes]] {
  puts $handle [format "  u_match_array %-8s %8d" $lane [dict get $lanes $lane]]
}
if {$taps} {
  puts $handle "taps and end caps: $taps"
}
close $handle
puts "unit_cells: $total $stage cells in [dict size $counts] groups, written to $report"
