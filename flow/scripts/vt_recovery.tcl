# SLVT recovery

# Swap SLVT cells back to their LVT twins, most slack first, in bands of
# slack. A band that takes the worst setup slack below the floor is undone
# and split until each part keeps it. The twins share a footprint, so the
# placement stays legal.
proc vt_swap_band {insts floor} {
  set swapped {}
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] {_L}]]
    if {$twin eq "NULL" || $twin eq ""} {
      continue
    }
    lappend swapped [list $inst [$master getName]]
    replace_cell [$inst getName] [$twin getName]
  }
  if {![llength $swapped] || [worst_slack -max] >= $floor} {
    return [llength $swapped]
  }
  foreach entry $swapped {
    lassign $entry inst name
    replace_cell [$inst getName] $name
  }
  if {[llength $insts] < 8} {
    return 0
  }
  set half [expr {[llength $insts] / 2}]
  set kept [vt_swap_band [lrange $insts 0 [expr {$half - 1}]] $floor]
  incr kept [vt_swap_band [lrange $insts $half end] $floor]
  return $kept
}

# Keep the floor at the slack repair reached, but no higher than the limit
# that the stage sets
set vt_floor [expr {min([worst_slack -max], $::vt_floor_limit)}]

# Rank the SLVT cells by the worst setup slack at their outputs
set vt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_SL [[$inst getMaster] getName]]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lappend vt_cells [list $slack $inst]
}
set vt_cells [lsort -real -decreasing -index 0 $vt_cells]
puts "vt_recovery: [llength $vt_cells] SLVT cells, worst slack [format %.1f [worst_slack -max]] ps, floor [format %.1f $vt_floor] ps"

# Swap band by band, from 150 ps of slack down to 15 ps
set vt_upper 1e9
foreach vt_lower {150 100 70 50 35 25 15} {
  set band {}
  foreach entry $vt_cells {
    lassign $entry slack inst
    if {$slack >= $vt_lower && $slack < $vt_upper} {
      lappend band $inst
    }
  }
  set kept [vt_swap_band $band $vt_floor]
  puts "vt_recovery: slack from $vt_lower ps, $kept of [llength $band] swapped to LVT, worst slack [format %.1f [worst_slack -max]] ps"
  set vt_upper $vt_lower
}
