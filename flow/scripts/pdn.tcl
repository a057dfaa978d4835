# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M9 straps are the block's supply pins, and M8 and M9 carry
# the SoC's power across the block. The M8 pitch divides the core so that
# the outermost pairs stand at both edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Core M5 pairs. Over the slot region each column gets one pair in the
# widest gap that its register stacks leave, at least 0.3 um from any
# stack, so that no pair stands beside a stack that blocks M2 in every row.
# A column without such a gap gets none. Elsewhere the pairs keep a 5.4 um
# pitch, and none stands within 1.08 um of the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set pair_width 0.312
set clearance 0.3
set columns {}
set channel [open [file join $::env(RESULTS_DIR) slot_map_columns.tsv]]
foreach line [split [read $channel] \n] {
  if {[regexp {^(shared|lane)\d+\t([\d.]+)\t([\d.]+)\t} $line -> kind low high]} {
    lappend columns [list $low $high]
  }
}
close $channel
if {[llength $columns] < 2} {
  utl::error FLW 943 "no slot columns in slot_map_columns.tsv"
}
set region_low [lindex $columns 0 0]
set region_high [lindex $columns end 1]
set pair_offsets {}
for {set offset 0.3} {$offset + $pair_width < $core_width} {set offset [expr {$offset + 5.4}]} {
  set low [expr {$core_x + $offset - 0.06}]
  if {$low + $pair_width <= $region_low - 1.08 || $low >= $region_high + 1.08} {
    lappend pair_offsets $offset
  }
}
set outside [llength $pair_offsets]

# merge the x spans of the placed register stacks
set spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED" || [$inst getPlacementStatus] eq "FIXED"} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
if {![llength $spans]} {
  utl::error FLW 944 "no placed slot register found for the M5 pairs"
}
set stacks {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {[llength $stacks] && $low <= [lindex $stacks end 1]} {
    lset stacks end 1 [expr {max([lindex $stacks end 1], $high)}]
  } else {
    lappend stacks [list $low $high]
  }
}

# put a pair in the middle of each column's widest gap
set skipped 0
foreach column $columns {
  lassign $column low high
  set free_from $low
  set best_width 0.0
  foreach stack [concat $stacks [list [list $high $high]]] {
    lassign $stack stack_low stack_high
    if {$stack_high <= $low} {
      set free_from [expr {max($free_from, $stack_high)}]
      continue
    }
    set gap_low [expr {max($free_from, $low)}]
    set gap_high [expr {min($stack_low, $high)}]
    if {$gap_high - $gap_low > $best_width} {
      set best_width [expr {$gap_high - $gap_low}]
      set best_middle [expr {($gap_low + $gap_high) / 2}]
    }
    if {$stack_low >= $high} {
      break
    }
    set free_from $stack_high
  }
  if {$best_width < $pair_width + 2 * $clearance} {
    incr skipped
    set best_middle [expr {($low + $high) / 2}]
  }
  lappend pair_offsets [expr {round(($best_middle - $pair_width / 2 + 0.06 - $core_x) * 1000) / 1000.0}]
}
puts "pdn: [llength $pair_offsets] core M5 pairs, [expr {[llength $pair_offsets] - $outside}] over the slot region from $region_low to $region_high um, $skipped of them over a stack in the middle of a column without a gap"
foreach offset $pair_offsets {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 19.52 -offset 2.45

# Set the M9 pitch to a fifteenth of the die width, with the pairs centred
# on the die, so that blocks abutted at the die width share one SoC M9 grid.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set m9_pitch [expr {round($die_width / 15.0 * 1000) / 1000.0}]
if {abs(15 * $m9_pitch - $die_width) > 0.0005} {
  utl::error FLW 945 "die width $die_width um is not 15 M9 pitches on the 1 nm grid"
}
set m9_offset [expr {($die_width - 14 * $m9_pitch - 3.2) / 2 - $core_x}]
puts "pdn: M9 pairs at a $m9_pitch um pitch, first VSS strap centred [format %.3f [expr {$core_x + $m9_offset}]] um from the die's west edge"
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset

# Vias. The default cut arrays between M6 and M7 stand closer than the V6
# spacing rule, and those between M8 and M9 break the GDS wire check, so
# both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps cross the macros' M4 supply rails and meet the core's M6
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
