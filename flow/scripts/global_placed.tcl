# Scan chains, metal revision ties and spare cells

# Stitch the chains before the spares exist, so that no spare flip-flop
# joins a chain
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir scan_stitch.tcl]

# Put each unread metal revision tie cell on the cell that drives its bit.
# It has no net to pull it there, and global placement left it anywhere, so
# detailed placement now sets it beside its twin and an ECO that flips the
# bit needs only a short wire.
set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDefUnits]
for {set bit 0} {$bit < 4} {incr bit} {
  set net [$tie_block findNet "u_config_regs.metal_revision\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    error "global_placed: no net of metal revision bit $bit"
  }
  set driver ""
  set unread ""
  foreach name {u_tie_high u_tie_low} {
    set inst [$tie_block findInst u_config_regs.u_metal_revision_$bit.$name]
    if {$inst eq "NULL"} {
      error "global_placed: no $name cell for metal revision bit $bit"
    }
    if {[[$inst getFirstOutput] getNet] eq $net} {
      set driver $inst
    } else {
      set unread $inst
    }
  }
  if {$driver eq "" || $unread eq ""} {
    error "global_placed: metal revision bit $bit is not driven by exactly one of its tie cells"
  }
  set before [$unread getLocation]
  lassign [$driver getLocation] x y
  $unread setLocation $x $y
  $unread setPlacementStatus PLACED
  puts [format "global_placed: %s moved %.1f um to %s" [$unread getName] \
    [expr {(abs([lindex $before 0] - $x) + abs([lindex $before 1] - $y)) / double($tie_dbu)}] [$driver getName]]
}

# Place the spare islands
source [file join $hook_dir spares.tcl]
