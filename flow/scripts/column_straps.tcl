# Straps at slot column boundaries

# The two register stacks at a boundary between slot columns block M2 in
# every row, and an M5 strap pair with its via stacks beside them left the
# gcells there over capacity in global routing. Each pair within 0.6 um of
# a boundary is taken out, and the rails there are fed from the neighbouring
# pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.6 * $dbu)}]

# read the boundaries that two columns share
if {[info exists ::env(SLOT_MAP)]} {
  set columns_file [file rootname $::env(SLOT_MAP)]_columns.tsv
} else {
  set columns_file [file join $::env(RESULTS_DIR) slot_map_columns.tsv]
}
set channel [open $columns_file]
set edges {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(shared|lane)\d+\t([\d.]+)\t([\d.]+)\t} $line -> kind low high]} {
    lappend edges [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
  }
}
close $channel
set boundaries {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $left 1] == [lindex $right 0]} {
    lappend boundaries [lindex $left 1]
  }
}
if {[llength $boundaries] == 0} {
  utl::error FLW 941 "no shared column boundary in $columns_file"
}

# list the core grid's M5 straps, leaving those over the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set over_macro 0
      foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          set over_macro 1
        }
      }
      if {!$over_macro} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $net_name $swire $box]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
puts "column_straps: [llength $straps] M5 straps in the core grid"

# pair each strap with its neighbour of the other net, then pick the pairs
# near a boundary
set chosen {}
foreach first [lrange $straps 0 end-1] second [lrange $straps 1 end] {
  lassign $first x0 x1 y0 y1 net
  lassign $second u0 u1 v0 v1 other
  if {$net eq $other || $u0 - $x1 > $reach || $v0 >= $y1 || $y0 >= $v1} {
    continue
  }
  foreach boundary $boundaries {
    if {$boundary > $x0 - $reach && $boundary < $u1 + $reach} {
      lappend chosen $first $second
      puts [format "column_straps: pair at x %.3f to %.3f um, y %.2f to %.2f um, boundary at %.3f um" \
        [expr {$x0 / double($dbu)}] [expr {$u1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$boundary / double($dbu)}]]
      break
    }
  }
}

# Remove each strap with every via and patch of its net inside it, from the
# M2 to M3 cuts up to the V5 cuts below M6. Rails, M6 and the M1 to M2
# vias cross the strap and reach beyond it, so they stay.
set removed_shapes 0
foreach strap $chosen {
  lassign $strap x0 x1 y0 y1 net swire strap_box
  foreach box [$swire getWires] {
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M2 M3 M4 M5}} {
        continue
      }
    } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5}} {
      continue
    }
    odb::dbSBox_destroy $box
    incr removed_shapes
  }
}
puts "column_straps: [expr {[llength $chosen] / 2}] pairs taken out with their vias, $removed_shapes shapes, [expr {[llength $straps] - [llength $chosen]}] M5 straps left"

# stop on a supply net left in pieces
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    utl::error FLW 942 "the grid of $net_name is in pieces after the boundary straps were taken out"
  }
}
