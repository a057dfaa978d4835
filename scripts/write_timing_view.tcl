# Early and late timing models of the routed block at one corner

set views_name views_timing
source [file join [file dirname [info script]] views_common.tcl]

set corner [views_setting VIEWS_CORNER]
set design [views_setting VIEWS_DESIGN]
set output_dir [views_setting VIEWS_OUT]
set views_name "views_timing $corner"
set kinds {late early}
foreach kind $kinds {
  set lib_file($kind) [file join $output_dir ${design}_${corner}_$kind.lib]
  set partial($kind) [views_partial_name $lib_file($kind)]
}

# Read this corner's libraries alone, so that no other corner's delays
# reach the models
set block [views_read_corner]
set ports [views_signal_ports $block]

# Time the built tree in the functional mode
set work [views_setting VIEWS_WORK]
views_read_constraints [views_timing_sdc [views_input VIEWS_SDC] [file join $work timing_$corner.sdc]]
set parasitics [views_read_parasitics]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the late model. The writer gives every input the setup of its
# longest path and the hold of its shortest, and every output the
# clock-to-output of its longest path only.
write_timing_model -library_name ${design}_${corner}_late -cell_name $design $partial(late)
set text(late) [views_read_text $partial(late)]

# Look up a table along its load axis, and extend it past either end
proc load_lookup {index values load} {
  set low 0
  while {$low < [llength $index] - 2 && $load > [lindex $index $low+1]} {
    incr low
  }
  lassign [lrange $index $low $low+1] x0 x1
  lassign [lrange $values $low $low+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc split_numbers {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

# Pass each output pin's capacitance and tables through a command, which
# is given the pin, the arc's timing type, the table or "capacitance",
# the load axis and the values, and returns the values to write
proc edit_outputs {text command} {
  set kept {}
  set pin ""
  set direction ""
  foreach line [split $text \n] {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set direction ""
      set arc ""
    } elseif {$pin ne ""} {
      regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction
    }
    if {$pin ne "" && $direction eq "output"} {
      regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> arc
      if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table]} {
        set axis ""
      }
      regexp {^\s*index_1\("([^"]+)"\)} $line -> axis
      if {[regexp {^(\s*capacitance\s*:\s*)([-0-9.eE+]+)(\s*;\s*)$} $line -> head value tail]} {
        set line $head[{*}$command $pin $arc capacitance {} $value]$tail
      } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
        set values [{*}$command $pin $arc $table [split_numbers $axis] [split_numbers $numbers]]
        set line $head[join [lmap value $values {format %.5f $value}] ,]$tail
      }
    }
    lappend kept $line
  }
  return [join $kept \n]
}

# Time the outputs as the writer does, without the derates and the input
# delays that it sets aside, so that only register paths from clk reach
# them
unset_timing_derate
unset_input_delay [all_inputs -no_clocks]
sta::find_requireds
proc output_arrival {port rf min_max} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Read the late model's clock-to-output tables, by output and transition
proc read_table {pin arc table index values} {
  global capacitance tables lib_file
  if {$table eq "capacitance"} {
    set capacitance($pin) $values
  } elseif {[string match cell_* $table]} {
    if {$arc ne "rising_edge" || [llength $index] < 2} {
      views_fail "$lib_file(late) gives the output $pin a $arc delay arc or a table without a load axis, which the early model can't take from the late one"
    }
    set tables($pin,$table) [list $index $values]
  }
  return $values
}
edit_outputs $text(late) read_table
if {[array size tables] == 0} {
  views_fail "$lib_file(late) has no clock-to-output tables"
}

# Measure the early clock-to-output of each output, and check that the
# late arrival is the writer's own figure at the pin's load
set largest_shift 0.0
set largest_pin ""
set largest_error 0.0
foreach key [lsort [array names tables]] {
  lassign [split $key ,] pin table
  set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
  set late [output_arrival [get_ports $pin] $rf max]
  set early [output_arrival [get_ports $pin] $rf min]
  if {$late eq "" || $early eq "" || ![info exists capacitance($pin)]} {
    views_fail "$pin has a $table table in $lib_file(late) but no $rf arrival or no capacitance in this session"
  }
  lassign $tables($key) index values
  set written [load_lookup $index $values $capacitance($pin)]
  if {abs($written - $late) > 1.0} {
    views_fail [format "%s %s: the writer's table gives %.2f ps at the pin's %.2f fF, this session's late arrival %.2f ps" \
      $pin $table $written $capacitance($pin) $late]
  }
  if {$early > $late} {
    views_fail [format "%s %s: early arrival %.2f ps after the late one %.2f ps" $pin $rf $early $late]
  }
  set shift($key) [expr {$late - $early}]
  set largest_error [expr {max($largest_error, abs($written - $late))}]
  if {$shift($key) > $largest_shift} {
    set largest_shift $shift($key)
    set largest_pin "$pin $rf"
  }
}
views_note [format "%d clock-to-output tables: early up to %.1f ps before late (%s), the writer's late within %.2f ps of this session's" \
  [array size tables] $largest_shift $largest_pin $largest_error]

# Measure each output again at the budget's load. The writer's tables
# take the block's wire on an output as a lumped load on its driver, so a
# load at the pin gets no delay through the wire's resistance, which put
# scan_out[1] 6.8 ps early at SS and 5 fF on r22. The parasitics are read
# again after the load is set, because the session keeps each net's wire
# model from its first timing, which left that delay out as well.
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} [views_read_text [views_input VIEWS_SDC]] -> budget_load]} {
  views_fail "[views_input VIEWS_SDC] sets no output load"
}
set_load $budget_load [all_outputs]
views_read_parasitics
sta::find_requireds
foreach key [array names tables] {
  lassign [split $key ,] pin table
  set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
  set loaded(late,$key) [output_arrival [get_ports $pin] $rf max]
  set loaded(early,$key) [output_arrival [get_ports $pin] $rf min]
  if {$loaded(late,$key) eq "" || $loaded(early,$key) eq ""} {
    views_fail "$pin has no $rf arrival at $budget_load fF"
  }
}

# Write the early model as the late one with each clock-to-output table
# moved by its early-late difference. The driver's table shape and the
# input checks stay the writer's.
proc move_to_early {pin arc table index values} {
  global shift
  if {![string match cell_* $table]} {
    return $values
  }
  return [lmap value $values {expr {$value - $shift($pin,$table)}}]
}
set text(early) [edit_outputs $text(late) move_to_early]
if {[regsub "^library \\(${design}_${corner}_late\\)" $text(early) "library (${design}_${corner}_early)" text(early)] != 1} {
  views_fail "$lib_file(late) does not begin with its library name"
}

# Give the supplies pg_pin groups and the cell the area of its outline.
# The model lists the supplies as signal inputs, which a netlist of the
# SoC leaves unconnected, and gives the area of the cells inside.
proc add_supplies_and_area {text lib_file block} {
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    views_fail "$lib_file has no nominal voltage"
  }
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    \}"
    if {[regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $group text] != 1} {
      views_fail "$lib_file does not list the supply $name as the writer does"
    }
  }
  regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  if {[regsub {\n(\s*)area\s*:[^\n]*\n} $text "\n\\1area : $area;\n" text] != 1} {
    views_fail "$lib_file has no cell area"
  }
  return [list $text $area]
}

# Move the block's own output load into the output tables. The writer
# indexes each output table by the whole load on the block's driver and
# gives the block's wire and pins on that net as the output pin's
# capacitance, so a tool that looks the table up at the SoC's load alone
# read in_ready 10 ps early at SS on r10. Each table is taken again at its
# index plus that capacitance, and the capacitance is set to 0, so that the
# axis is the SoC's load alone whether or not a tool adds the pin's
# capacitance to it.
proc move_own_load {pin arc table index values} {
  global wire moved
  if {$table eq "capacitance"} {
    set wire($pin) $values
    dict incr moved outputs
    if {$values > [dict get $moved largest]} {
      dict set moved largest $values
      dict set moved pin $pin
    }
    return 0.0000
  }
  if {![info exists wire($pin)] || [llength $index] < 2 || [llength $index] != [llength $values]} {
    views_fail "the output $pin has a table without a load axis or without a capacitance"
  }
  dict incr moved tables
  return [lmap load $index {load_lookup $index $values [expr {$load + $wire($pin)}]}]
}

# Give each clock-to-output table the delay that a load takes through the
# block's wire, in proportion to the load, so that it equals flat timing
# with no load and at the budget's load
proc add_wire_delay {pin arc table index values} {
  global loaded budget_load kind lib_file added
  if {![string match cell_* $table]} {
    return $values
  }
  set delay [expr {$loaded($kind,$pin,$table) - [load_lookup $index $values $budget_load]}]
  if {abs($delay) > 25.0} {
    views_fail [format "%s %s of %s is %+.2f ps off flat timing at %g fF" $pin $table $lib_file($kind) [expr {-$delay}] $budget_load]
  }
  if {abs($delay) > abs([dict get $added largest])} {
    dict set added largest $delay
    dict set added pin "$pin $table"
  }
  return [lmap load $index value $values {expr {$value + $delay * $load / $budget_load}}]
}

# Finish, check and read back each model
foreach kind $kinds {
  lassign [add_supplies_and_area $text($kind) $lib_file($kind) $block] text($kind) area
  array unset wire
  set moved [dict create outputs 0 tables 0 largest 0.0 pin ""]
  set text($kind) [edit_outputs $text($kind) move_own_load]
  if {[dict get $moved outputs] == 0 || [dict get $moved tables] == 0} {
    views_fail "$lib_file($kind) has [dict get $moved outputs] output pins and [dict get $moved tables] output tables to move the block's own load into"
  }
  views_note [format "%s: %d tables of %d outputs take the block's own load, at most %.2f fF (%s)" [file tail $lib_file($kind)] \
    [dict get $moved tables] [dict get $moved outputs] [dict get $moved largest] [dict get $moved pin]]
  set added [dict create largest 0.0 pin ""]
  set text($kind) [edit_outputs $text($kind) add_wire_delay]
  views_note [format "%s: the wire moves a table by at most %+.2f ps at %g fF (%s)" [file tail $lib_file($kind)] \
    [dict get $added largest] $budget_load [dict get $added pin]]
  views_write_text $partial($kind) $text($kind)

  # Check the model against the layout's ports
  set cells [regexp -all "\n\\s*cell\\s*\\(\"?$design\"?\\)" $text($kind)]
  set missing {}
  foreach port $ports {
    set bit [string map {[ \\[ ] \\]} $port]
    if {![regexp "pin\\s*\\(\"?$bit\"?\\)" $text($kind)]} {
      lappend missing $port
    }
  }
  set arcs($kind) [regexp -all {timing\s*\(\)} $text($kind)]
  set checks($kind) [regexp -all {timing_type\s*:\s*"?(setup|hold)_rising} $text($kind)]
  if {$cells != 1 || [llength $missing] || $arcs($kind) == 0 || $checks($kind) == 0} {
    views_fail "$lib_file($kind) holds $cells cells $design, $arcs($kind) arcs and $checks($kind) setup and hold checks, and lacks [llength $missing] ports such as [lrange $missing 0 4]"
  }

  # Read the model back under another library name, since the late
  # library stays loaded in this session under its own
  set copy [file join $work read_back_${corner}_$kind.lib]
  views_write_text $copy [regsub {^library \((\S+)\)} $text($kind) {library (\1_read_back)}]
  if {[catch {read_liberty $copy} message]} {
    views_fail "$lib_file($kind) can't be read back: $message"
  }
  if {[llength [get_lib_cells -quiet ${design}_${corner}_${kind}_read_back/$design]] != 1} {
    views_fail "$lib_file($kind) reads back without the cell $design"
  }
  file delete $copy
}
if {$arcs(early) != $arcs(late) || $checks(early) != $checks(late)} {
  views_fail "the early model has $arcs(early) arcs and $checks(early) checks, the late one $arcs(late) and $checks(late)"
}

# Publish both once both are complete
foreach kind $kinds {
  views_publish $partial($kind) $lib_file($kind) \
    "$kind, [llength $ports] ports, $arcs($kind) arcs, $checks($kind) setup and hold checks, outline area $area um2, $parasitics"
}
