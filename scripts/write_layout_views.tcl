# Abstract and LVS netlist of the routed block

set views_name views_layout
source [file join [file dirname [info script]] views_common.tcl]

set output_dir [views_setting VIEWS_OUT]
set design [views_setting VIEWS_DESIGN]
set lef_file [file join $output_dir $design.lef]
set lvs_file [file join $output_dir ${design}_lvs.v]
set physical_file [file join $output_dir physical_cells.tsv]

# Read the layout
set block [views_read_layout]
if {[$block getName] ne $design} {
  views_fail "the layout holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]
set ports [views_signal_ports $block]

# Count the physical cells by kind
set physical [views_physical_masters $block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr counts $master
  }
}
set partial [views_partial_name $physical_file]
set text "# Physical cells of the routed block, written by scripts/write_layout_views.tcl\n"
append text "cell\tkind\tcount\n"
set removed 0
foreach master [lsort [dict keys $counts]] {
  switch -regexp -- $master {
    {^TAPCELL} {set kind tap}
    {^DECAP} {set kind decap}
    {^FILL} {set kind fill}
    default {set kind other}
  }
  append text "$master\t$kind\t[dict get $counts $master]\n"
  incr removed [dict get $counts $master]
}
views_write_text $partial $text
views_publish $partial $physical_file "$removed physical cells of [dict size $counts] kinds"

# Write the netlist for LVS with every cell and the supply connections
set partial [views_partial_name $lvs_file]
write_verilog -include_pwr_gnd $partial
set text [views_read_text $partial]
set modules [regexp -all -line "^module $design " $text]
set instances [regexp -all -line {^\s+\S+\s+\S+\s+\(} $text]
set supplies [regexp -all -line {^\s*(input|output|inout)\s+(VDD|VSS)\s*;} $text]
set expected [llength [$block getInsts]]
if {$modules != 1 || $instances != $expected || $supplies != 2} {
  views_fail "$lvs_file holds $modules modules $design, $instances instances and $supplies supply ports, $expected instances expected"
}
views_publish $partial $lvs_file "$instances instances with supplies, $removed of them physical"

# Write the abstract with each used layer covered
set partial [views_partial_name $lef_file]
write_abstract_lef -bloat_occupied_layers $partial
set text [views_read_text $partial]

# Cut every pin out of the cover on its own layer, one pitch wider all
# round. The written cover lies over the pins, and a router at the SoC
# then finds no access to them.
set cutouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set shape [odb::newSetFromRect [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
      set name [$layer getName]
      if {[dict exists $cutouts $name]} {
        set shape [odb::orSet [dict get $cutouts $name] $shape]
      }
      dict set cutouts $name $shape
    }
  }
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> cover]} {
  views_fail "$lef_file has no obstruction section"
}
set digits [string length [expr {$dbu - 1}]]
set obstruction "  OBS\n"
set layer ""
set rects 0
foreach line [split $cover \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] || $layer eq ""} {
    views_fail "unexpected line in the obstructions of $lef_file: $line"
  }
  set shape [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  if {[dict exists $cutouts $layer]} {
    set shape [odb::subtractSet $shape [dict get $cutouts $layer]]
  }
  append obstruction "    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $shape] {
    append obstruction "     RECT [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
      {format %.${digits}f [expr {double($value) / $dbu}]}] ;\n"
    incr rects
  }
}
append obstruction "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text "\n[string map {\\ \\\\ & \\&} $obstruction]" text
set handle [open $partial w]
puts -nonewline $handle $text
close $handle

# Check the abstract against the layout
set die [$block getDieArea]
set size [format "SIZE %g BY %g ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set pins [regexp -all -line {^  PIN \S+$} $text]
set supplies [regexp -all -line {^    USE (POWER|GROUND) ;$} $text]
if {![regexp "MACRO $design\n" $text] || [string first $size $text] < 0} {
  views_fail "$lef_file does not describe $design with '$size'"
}
if {$pins != [llength [$block getBTerms]] || $supplies != [llength [$block getBTerms]] - [llength $ports]} {
  views_fail "$lef_file has $pins pins and $supplies supply pins, the layout [llength [$block getBTerms]] and [expr {[llength [$block getBTerms]] - [llength $ports]}]"
}
set covered [lsort [dict keys $cutouts]]
views_publish $partial $lef_file "$pins pins, $supplies of them supply, pins cut out on [join $covered {, }], $rects obstruction rectangles"

views_note "[llength $views_written] views written"
