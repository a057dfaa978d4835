# Outline

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro areas. Each flip-flop is counted at the size of its scan
# twin, because the swap follows right after the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set cells 0
set flops 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 910 "no scan twin for [$master getName]"
    }
    incr flops
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

set site [$db findMaster $::env(TAP_CELL_NAME)]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [expr {double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]

# Keep an outline that the settings fix, and report the utilization that
# the netlist gives in it
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  set rows [expr {int(round($core_height / $row_height))}]
  set taps [expr {$rows * (2 + int(ceil($core_width / $::env(TAP_DISTANCE))))}]
  set used [expr {$cell_area + $scan_growth + $macro_area + $taps * $tap_area}]
  puts "floorplan: $cells cells of [format %.1f $cell_area] um2, $flops flip-flops growing [format %.1f $scan_growth] um2 with scan"
  puts [format "floorplan: outline fixed by the settings, core %.3f x %.3f um, %d rows, utilization %.2f%%" \
    $core_width $core_height $rows [expr {100.0 * $used / $core_width / $core_height}]]
  puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
  unset ::env(CORE_UTILIZATION)
  return
}

# Size the core for the target utilization, taps included. The die is
# exactly 2:1, and the core lies inside it by the margin on every side.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set margin $::env(CORE_MARGIN)
set taps 0
foreach pass {1 2 3} {
  set core_area [expr {($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / $utilization}]
  set extra [expr {($ratio - 1) * 2 * $margin}]
  set core_height [expr {(-$extra + sqrt($extra * $extra + 4 * $ratio * $core_area)) / (2 * $ratio)}]
  set rows [expr {2 * int(round($core_height / $row_height / 2))}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$ratio * ($core_height + 2 * $margin) - 2 * $margin}]
  set taps [expr {$rows * (2 + int(ceil($core_width / $::env(TAP_DISTANCE))))}]
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set used [expr {$cell_area + $scan_growth + $macro_area + $taps * $tap_area}]

puts "floorplan: $cells cells of [format %.1f $cell_area] um2, $flops flip-flops growing [format %.1f $scan_growth] um2 with scan"
puts "floorplan: macros [format %.1f $macro_area] um2, about $taps taps of [format %.1f [expr {$taps * $tap_area}]] um2"
puts [format "floorplan: core %.3f x %.3f um, %d rows, utilization %.2f%%" \
  $core_width $core_height $rows [expr {100.0 * $used / $core_width / $core_height}]]

# Hand the outline to the flow in place of the utilization
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
