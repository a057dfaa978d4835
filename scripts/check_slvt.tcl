# SLVT share check

set check_name check_slvt
source [file join [file dirname [info script]] check_common.tcl]

# limit of the specification
set slvt_limit_percent 25.0

set block [check_read_def [check_input CHECK_DEF]]

# count the logic cells by threshold flavour
array set flavour_count {L 0 R 0 SL 0 SRAM 0}
set cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [check_is_physical $master_name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> flavour]} {
    incr flavour_count($flavour)
  } else {
    lappend unknown $master_name
  }
}
check_expect cells [expr {$cells > 0 && [llength $unknown] == 0}] \
  "$cells logic cells, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 4]"
if {$cells == 0} {
  check_finish
}
foreach {flavour label} {L LVT R RVT SL SLVT SRAM SRAM} {
  check_note [format "%-5s %6d cells, %5.2f%%" $label $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $cells}]]
}

set share [expr {100.0 * $flavour_count(SL) / $cells}]
check_expect slvt_share [expr {$share <= $slvt_limit_percent}] \
  [format "%.2f%% of %d cells are SLVT, at most %.1f%%" $share $cells $slvt_limit_percent]

check_finish
