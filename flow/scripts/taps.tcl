# Well taps and end caps

# Cut rows around the macros and drop pieces too short to hold a tap, so no
# cell lands in a row that has none.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Report rows left without a tap
set block [ord::get_db_block]
set taps 0
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
puts "taps: $taps taps in [llength [$block getRows]] rows, $bare rows without one"
if {$bare} {
  utl::error FLW 930 "$bare rows have no tap"
}
