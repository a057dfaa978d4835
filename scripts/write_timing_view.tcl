# Timing model of the routed block at one corner

set views_name views_timing
source [file join [file dirname [info script]] views_common.tcl]

set corner [views_setting VIEWS_CORNER]
set design [views_setting VIEWS_DESIGN]
set output_dir [views_setting VIEWS_OUT]
set lib_file [file join $output_dir ${design}_$corner.lib]
set views_name "views_timing $corner"

# Read this corner's libraries alone, so that no other corner's delays
# reach the model
set block [views_read_corner]
set ports [views_signal_ports $block]

# Time the built tree in the functional mode
set work [views_setting VIEWS_WORK]
views_read_constraints [views_timing_sdc [views_input VIEWS_SDC] [file join $work timing_$corner.sdc]]
set parasitics [views_read_parasitics]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set partial [views_partial_name $lib_file]
write_timing_model -library_name ${design}_$corner -cell_name $design $partial
set text [views_read_text $partial]

# Give the supplies pg_pin groups and the cell the area of its outline.
# The model lists the supplies as signal inputs, which a netlist of the
# SoC leaves unconnected, and gives the area of the cells inside.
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

# Move the block's own output load into the output tables. The writer
# indexes each output table by the whole load on the block's driver and
# gives the block's wire and pins on that net as the output pin's
# capacitance, so a tool that looks the table up at the SoC's load alone
# read in_ready 10 ps early at SS on r10. Each table is taken again at its
# index plus that capacitance, and the capacitance is set to 0, so that the
# axis is the SoC's load alone whether or not a tool adds the pin's
# capacitance to it.
set kept {}
set pin ""
set direction ""
set wire ""
set index {}
set outputs 0
set tables 0
set largest_wire 0.0
set largest_pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set direction ""
    set wire ""
    set index {}
  } elseif {$pin ne ""} {
    regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction
  }
  if {$pin ne "" && $direction eq "output"} {
    if {[regexp {^(\s*capacitance\s*:\s*)([-0-9.eE+]+)\s*;\s*$} $line -> head wire]} {
      set line "${head}0.0000;"
      incr outputs
      if {$wire > $largest_wire} {
        set largest_wire $wire
        set largest_pin $pin
      }
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
      set index [lmap value [split $axis ,] {string trim $value}]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
      set values [lmap value [split $numbers ,] {string trim $value}]
      if {$wire eq "" || [llength $index] < 2 || [llength $index] != [llength $values]} {
        views_fail "$lib_file gives the output $pin a table without a load axis or without a capacitance"
      }
      set line $head[join [lmap load $index {format %.5f [load_lookup $index $values [expr {$load + $wire}]]}] ,]$tail
      set index {}
      incr tables
    }
  }
  lappend kept $line
}
if {$outputs == 0 || $tables == 0} {
  views_fail "$lib_file has $outputs output pins and $tables output tables to move the block's own load into"
}
set text [join $kept \n]
views_note [format "%d tables of %d outputs take the block's own load, at most %.2f fF (%s)" $tables $outputs $largest_wire $largest_pin]

set handle [open $partial w]
puts -nonewline $handle $text
close $handle

# Check the model against the layout's ports
set cells [regexp -all "\n\\s*cell\\s*\\(\"?$design\"?\\)" $text]
set missing {}
foreach port $ports {
  set bit [string map {[ \\[ ] \\]} $port]
  if {![regexp "pin\\s*\\(\"?$bit\"?\\)" $text]} {
    lappend missing $port
  }
}
set arcs [regexp -all {timing\s*\(\)} $text]
set checks [regexp -all {timing_type\s*:\s*"?(setup|hold)_rising} $text]
if {$cells != 1 || [llength $missing] || $arcs == 0 || $checks == 0} {
  views_fail "$lib_file holds $cells cells $design, $arcs arcs and $checks setup and hold checks, and lacks [llength $missing] ports such as [lrange $missing 0 4]"
}

# Read the model back under another library name, since the written
# library stays loaded in this session under its own
set copy [file join $work read_back_$corner.lib]
set handle [open $copy w]
puts -nonewline $handle [regsub {^library \((\S+)\)} $text {library (\1_read_back)}]
close $handle
if {[catch {read_liberty $copy} message]} {
  views_fail "$lib_file can't be read back: $message"
}
if {[llength [get_lib_cells -quiet ${design}_${corner}_read_back/$design]] != 1} {
  views_fail "$lib_file reads back without the cell $design"
}
file delete $copy
views_publish $partial $lib_file "[llength $ports] ports, $arcs arcs, $checks setup and hold checks, outline area $area um2, $parasitics"
