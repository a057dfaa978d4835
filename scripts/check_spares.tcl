# Spare cell check

set check_name check_spares
source [file join [file dirname [info script]] check_common.tcl]

source [check_input CHECK_SPARE_PLAN]
source [check_input CHECK_SLOT_PLAN]
set settings [check_input CHECK_CONFIG]
set block [check_read_def [check_input CHECK_DEF]]
set dbu $check_dbu

# sort the cells into spares by island and the other standard cells
set islands [dict create]
set spare_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [check_is_physical [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set island [spare_plan::island_of [$inst getName]]
  if {$island eq {}} {
    lappend cells $inst
    continue
  }
  dict lappend islands $spare_plan::prefix[join $island _] $inst
  set spare_area [expr {$spare_area + $area}]
}
check_note "[dict size $islands] islands, [llength $cells] other standard cells"

# add up the mix of one island, ties included
set mix [dict create $spare_plan::tie_low 1 $spare_plan::tie_high 1]
foreach {kind count} $spare_plan::island_cells {
  dict incr mix $kind $count
}

# Count the spares by kind against the plan, every island full
set planned_islands [expr {$spare_plan::grid_columns * $spare_plan::grid_rows}]
set found [dict create]
set uneven {}
dict for {island insts} $islands {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [spare_plan::kind [[$inst getMaster] getName]]
  }
  dict for {kind count} $counts {
    dict incr found $kind $count
  }
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $mix]} {
    lappend uneven $island
  }
}
set missing {}
for {set column 0} {$column < $spare_plan::grid_columns} {incr column} {
  for {set row 0} {$row < $spare_plan::grid_rows} {incr row} {
    if {![dict exists $islands $spare_plan::prefix${column}_$row]} {
      lappend missing $spare_plan::prefix${column}_$row
    }
  }
}
set extra [expr {[dict size $islands] + [llength $missing] - $planned_islands}]
check_expect spare_islands [expr {[llength $missing] == 0 && [llength $uneven] == 0 && $extra == 0}] \
  "[dict size $islands] of $planned_islands islands on a $spare_plan::grid_columns x $spare_plan::grid_rows grid,\
  [llength $missing] missing [lrange $missing 0 2], [llength $uneven] off the planned mix [lrange $uneven 0 2], $extra outside the grid"

set wrong {}
set total 0
foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
  set want [expr {[dict exists $mix $kind] ? [dict get $mix $kind] * $planned_islands : 0}]
  set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  check_note [format "%-10s %5d planned %5d found" $kind $want $have]
  incr total $have
  if {$have != $want} {
    lappend wrong "$kind $have of $want"
  }
}
check_expect spare_count [expr {[llength $wrong] == 0 && $total > 0}] \
  "$total spare cells, [llength $wrong] kinds off the plan [lrange $wrong 0 2]"

# measure the share of the standard-cell area, taps and fill aside
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check_expect spare_area [expr {$share >= $spare_plan::area_share_min && $share <= $spare_plan::area_share_max}] \
  [format "%.1f of %.1f um2 of standard cells, %.2f%%, planned %.1f%% to %.1f%%" $spare_area $cell_area $share \
  $spare_plan::area_share_min $spare_plan::area_share_max]

# measure the reach from the centre of every other standard cell to the
# nearest island outline
set outlines {}
dict for {island insts} $islands {
  set x_lo {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x_lo eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_lo y_lo x_hi y_hi
    }
    set x_lo [expr {min($x_lo, [$box xMin])}]
    set y_lo [expr {min($y_lo, [$box yMin])}]
    set x_hi [expr {max($x_hi, [$box xMax])}]
    set y_hi [expr {max($y_hi, [$box yMax])}]
  }
  lappend outlines [list $island $x_lo $y_lo $x_hi $y_hi]
}
set centres {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $outlines] == 0 || [llength $centres] == 0} {
  check_fail spare_reach "no island or no other standard cell to measure"
} else {
  lassign [spare_plan::reach $centres $outlines] worst worst_x worst_y
  set worst_um [check_um $worst]
  check_expect spare_reach [expr {$worst_um <= $spare_plan::reach_um}] \
    [format "every standard cell within %.1f um of an island, the furthest at (%.1f, %.1f) um, planned %.1f um" \
    $worst_um [check_um $worst_x] [check_um $worst_y] $spare_plan::reach_um]
}

# Read the spares that metal revisions have taken, from the ECO's list of
# changes. Without a list no spare may be taken.
set taken [dict create]
if {[info exists ::env(CHECK_SPARES_CHANGES)] && $::env(CHECK_SPARES_CHANGES) ne ""} {
  set changes [open [check_input CHECK_SPARES_CHANGES]]
  while {[gets $changes line] >= 0} {
    if {[lindex $line 0] eq "spare"} {
      dict set taken [lindex $line 1] 1
    }
  }
  close $changes
  check_note "[dict size $taken] spares taken by the list in $::env(CHECK_SPARES_CHANGES)"
}

# Check that every taken spare drives a net that something reads, and that
# the list names no cell outside the islands
set unused {}
set found_taken 0
dict for {island insts} $islands {
  foreach inst $insts {
    if {![dict exists $taken [check_plain_name [$inst getName]]]} {
      continue
    }
    incr found_taken
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" \
        || [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] < 2} {
      lappend unused [check_plain_name [$inst getName]]
    }
  }
}
if {[dict size $taken] > 0} {
  check_expect spares_taken [expr {$found_taken == [dict size $taken] && [llength $unused] == 0}] \
    "$found_taken of [dict size $taken] listed spares found in the islands, [llength $unused] of them drive nothing [lrange $unused 0 2]"
}

# Check that every spare input but a flip-flop's clock or a taken spare's
# is tied low in its own island, and that the tie-low cell drives nothing
# else but taken spares
set loose {}
set inputs 0
set clocks {}
dict for {island insts} $islands {
  set ties [lmap inst $insts {
    if {[spare_plan::kind [[$inst getMaster] getName]] eq $spare_plan::tie_low} {set inst} else continue
  }]
  set tie_net NULL
  if {[llength $ties] == 1 && [[lindex $ties 0] getFirstOutput] ne "NULL"} {
    set tie_net [[[lindex $ties 0] getFirstOutput] getNet]
  }
  foreach inst $insts {
    if {[dict exists $taken [check_plain_name [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clocks $iterm
      } elseif {[$mterm getSigType] eq "SIGNAL"} {
        incr inputs
        if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
          lappend loose "[check_plain_name [$inst getName]]/[$mterm getName]"
        }
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $insts [$iterm getInst]] < 0} {
        lappend loose "tie of $island drives [check_plain_name [[$iterm getInst] getName]]"
      }
    }
    if {[llength [$tie_net getBTerms]] > 0} {
      lappend loose "tie of $island drives a port"
    }
  }
}
check_expect spare_inputs [expr {$inputs > 0 && [llength $loose] == 0}] \
  "$inputs spare inputs, [llength $loose] not on their island's tie-low net [lrange $loose 0 2]"

# find spare outputs that drive a net, the tie-low cells' aside
set driving {}
dict for {island insts} $islands {
  foreach inst $insts {
    if {[spare_plan::kind [[$inst getMaster] getName]] eq $spare_plan::tie_low
        || [dict exists $taken [check_plain_name [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" \
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving "[check_plain_name [$inst getName]] drives [check_plain_name [$net getName]]"
      }
    }
  }
}
check_expect spare_outputs [expr {$total > 0 && [llength $driving] == 0}] \
  "[llength $driving] spare outputs drive a net that no revision lists [lrange $driving 0 2]"

# Write the spares taken and left, by kind and by island
if {[info exists ::env(CHECK_SPARES_TABLE)] && $::env(CHECK_SPARES_TABLE) ne ""} {
  set table [open $::env(CHECK_SPARES_TABLE) w]
  puts $table "island\tkind\tcells\ttaken\tleft"
  dict for {island insts} $islands {
    set counts [dict create]
    foreach inst $insts {
      set kind [spare_plan::kind [[$inst getMaster] getName]]
      dict incr counts $kind
      if {[dict exists $taken [check_plain_name [$inst getName]]]} {
        dict incr used_counts [list $island $kind]
      }
    }
    foreach kind [lsort [dict keys $counts]] {
      set cells [dict get $counts $kind]
      set used [expr {[info exists used_counts] && [dict exists $used_counts [list $island $kind]] \
        ? [dict get $used_counts [list $island $kind]] : 0}]
      puts $table "$island\t$kind\t$cells\t$used\t[expr {$cells - $used}]"
    }
  }
  close $table
  check_note "spares taken and left by island and kind written to $::env(CHECK_SPARES_TABLE)"
}

# trace the clock of each spare flip-flop back to clk
set unclocked {}
foreach iterm $clocks {
  set net [$iterm getNet]
  if {$net eq "NULL" || [check_source $net] ne {port clk}} {
    lappend unclocked [check_plain_name [[$iterm getInst] getName]]
  }
}
check_expect spare_clocks [expr {[llength $clocks] > 0 && [llength $unclocked] == 0}] \
  "[expr {[llength $clocks] - [llength $unclocked]}] of [llength $clocks] spare flip-flops clocked from clk through the ungated tree [lrange $unclocked 0 2]"

# Check that the spares stay fixed, off the macros and their halos, and a
# site clear of every slot register
set halo [check_setting $settings MACRO_PLACE_HALO]
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
  check_fail spare_clearance "MACRO_PLACE_HALO is '$halo' in $settings, not two figures"
  check_finish
}
set halo_x [expr {round([lindex $halo 0] * $dbu)}]
set halo_y [expr {round([lindex $halo 1] * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_keepouts [list [check_plain_name [$inst getName]] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
lassign [slot_plan::registers $block] slot_found slot_errors
set slot_keepouts [dict create]
foreach entry $slot_found {
  set box [[lindex $entry 3] getBBox]
  dict lappend slot_keepouts [$box yMin] [list [lindex $entry 2] [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]]
}
set clashes {}
set loose {}
dict for {island insts} $islands {
  foreach inst $insts {
    if {![$inst isFixed]} {
      lappend loose [check_plain_name [$inst getName]]
    }
    set box [$inst getBBox]
    set nearby $macro_keepouts
    if {[dict exists $slot_keepouts [$box yMin]]} {
      lappend nearby {*}[dict get $slot_keepouts [$box yMin]]
    }
    foreach keepout $nearby {
      lassign $keepout name x_lo y_lo x_hi y_hi
      if {[$box xMin] < $x_hi && [$box xMax] > $x_lo && [$box yMin] < $y_hi && [$box yMax] > $y_lo} {
        lappend clashes "[check_plain_name [$inst getName]] on $name"
      }
    }
  }
}
check_expect spare_fixed [expr {$total > 0 && [llength $loose] == 0}] "[llength $loose] spares not fixed [lrange $loose 0 2]"
check_expect spare_clearance [expr {$total > 0 && [llength $clashes] == 0}] \
  "[llength $clashes] spares on a macro, its halo or a slot register's site [lrange $clashes 0 2], [llength $slot_found] slot registers"

check_finish
