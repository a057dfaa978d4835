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
