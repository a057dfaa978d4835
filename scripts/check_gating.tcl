# Clock gating report

set check_name check_gating
source [file join [file dirname [info script]] check_common.tcl]

# units whose register banks are gated
set gated_units {u_config_regs u_interpolator u_match_array u_fusion u_refiner}

set block [check_read_def [check_input CHECK_DEF]]

# find each flop's clock source through the tree
array unset unit_flops
array unset unit_gated
set flops 0
set gated 0
set untraced {}
set gated_ports {}
foreach inst [$block getInsts] {
  if {![check_is_flop [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set name [check_plain_name [$inst getName]]
  set unit [expr {[string match u_* $name] ? [lindex [split $name .] 0] : "top"}]
  incr unit_flops($unit) 0
  incr unit_gated($unit) 0
  incr unit_flops($unit)
  set clock [$inst findITerm CLK]
  set source [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? {} : [check_source [$clock getNet]]}]
  lassign $source kind object
  if {$source eq {port clk}} {
    set is_gated 0
  } elseif {$kind eq "pin" && [string match ICG* [[[$object getInst] getMaster] getName]] && [[$object getMTerm] getName] eq "GCLK"} {
    set is_gated 1
  } else {
    lappend untraced $name
    continue
  }
  incr gated $is_gated
  incr unit_gated($unit) $is_gated

  # port registers drive a stream port through buffers alone
  if {$is_gated} {
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach sink [check_sinks [$output getNet]] {
        if {[lindex $sink 0] eq "port" && ![string match scan_out* [lindex $sink 1]]} {
          lappend gated_ports "$name ([lindex $sink 1])"
          break
        }
      }
    }
  }
}
check_expect clock_sources [expr {$flops > 0 && [llength $untraced] == 0}] \
  "$flops flops, [llength $untraced] whose clock reaches neither clk nor a clock gate [lrange $untraced 0 2]"
if {$flops == 0} {
  check_finish
}

# report the share by unit
foreach unit [lsort [array names unit_flops]] {
  check_note [format "%-22s %6d flops, %6d gated, %5.1f%%" $unit $unit_flops($unit) $unit_gated($unit) \
    [expr {100.0 * $unit_gated($unit) / $unit_flops($unit)}]]
}
check_note [format "%-22s %6d flops, %6d gated, %5.1f%%" all $flops $gated [expr {100.0 * $gated / $flops}]]

foreach unit $gated_units {
  set count [expr {[info exists unit_gated($unit)] ? $unit_gated($unit) : 0}]
  check_expect gated/$unit [expr {$count > 0}] "$count gated flops"
}
check_expect port_registers [expr {[llength $gated_ports] == 0}] \
  "[llength $gated_ports] gated flops drive a port [lrange $gated_ports 0 2]"

check_finish
