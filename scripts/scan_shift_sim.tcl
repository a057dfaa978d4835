# Scan shift simulation of every chain

set check_name scan_shift_sim
source [file join [file dirname [info script]] check_common.tcl]
set chain_count 16
set started [clock seconds]

proc check_time {message} {
  global started
  check_note "$message ([expr {[clock seconds] - $started}] s)"
}

proc check_setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc check_readable {item paths} {
  if {$paths eq ""} {
    check_fail $item "no file given"
    check_finish
  }
  foreach path $paths {
    if {![file readable $path]} {
      check_fail $item "$path can't be read"
      check_finish
    }
  }
  return $paths
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize [check_setting SCAN_WORK build/simchecks/scan]]
set top [check_setting SCAN_TOP jaluit_sre]
set period_ns [check_setting SCAN_PERIOD_NS 5.0]
set simulate [check_setting SIMULATE [file join $root tools simulate.sh]]
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set cell_models [check_readable cell_models [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]]
set macro_models [check_readable macro_models [lsort [glob -nocomplain $root/views/*.v]]]
file mkdir $work

# Read the design from a netlist, or else from a DEF, and write it again
# without the physical cells, which have no simulation model
foreach lef [check_readable lefs [check_setting SCAN_LEFS ""]] {
  read_lef $lef
}
if {[check_setting SCAN_NETLIST ""] ne ""} {
  set design_file [file normalize [check_readable netlist $::env(SCAN_NETLIST)]]
  read_verilog $design_file
  link_design $top
} else {
  set design_file [file normalize [check_readable def [check_setting SCAN_DEF ""]]]
  read_def $design_file
}
set netlist $work/netlist.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
check_time "read $design_file of [clock format [file mtime $design_file] -format {%Y-%m-%d %H:%M:%S}] and wrote $netlist"
set block [ord::get_db_block]

# collect the flops, spares aside
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[check_is_spare_flop $inst]} {
    incr spare_flops
  } else {
    lappend flops $inst
  }
}
set flop_total [llength $flops]
check_time "$flop_total flops and $spare_flops spare flops in [llength [$block getInsts]] instances"

# Trace each chain back from scan_out through its flops, buffers and
# inverters. Every flop inverts, since the scan flop has only QN.
set in_chain [dict create]
set traced [dict create]
set table [open $work/chains.tsv w]
puts $table "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  set inversions 0
  set problem ""
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    set problem "scan_out\[$chain\] is missing or unconnected"
  } else {
    set net [$port getNet]
  }
  while {$problem eq ""} {
    set start ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} {
      if {$start ne "scan_in\[$chain\]"} {
        set problem "the chain starts at $start"
      }
      break
    }
    set driver [check_driver $net]
    if {$driver eq ""} {
      set problem "net [check_plain_name [$net getName]] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $in_chain $inst]} {
        set problem "[check_plain_name [$inst getName]] is reached twice"
        break
      }
      dict set in_chain $inst $chain
      set members [linsert $members 0 $inst]
      incr inversions
      set next [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB\d)} $master]} {
      set next [input_of $inst]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set next [input_of $inst]
    } else {
      set problem "[check_plain_name [$inst getName]] ($master) drives the chain"
      break
    }
    if {$next eq "" || $next eq "NULL" || [$next getNet] eq "NULL"} {
      set problem "[check_plain_name [$inst getName]] has an open input"
      break
    }
    set net [$next getNet]
  }
  set position 0
  foreach inst $members {
    puts $table "$chain\t[incr position]\t[$inst getName]"
  }
  dict set traced $chain [list [llength $members] $inversions $problem]
}
close $table
check_time "traced $chain_count chains back from scan_out, [dict size $in_chain] flops on them, listed in $work/chains.tsv"

# Map every threshold to the kit's RVT models, since the kit models its RVT
# cells only and the thresholds share their functions.
set handle [open $netlist r]
set text [read $handle]
close $handle
regsub -all {_ASAP7_75t_(?:L|SL)\y} $text _ASAP7_75t_R text
set handle [open $work/simulation.v w]
puts -nonewline $handle $text
close $handle
unset text

set handle [open $work/files.f w]
puts $handle [file join $root tests sim scan_shift_tb.sv]
puts $handle $work/simulation.v
foreach model $macro_models {
  puts $handle [file normalize $model]
}
foreach model $cell_models {
  puts $handle "-v [file normalize $model]"
}
close $handle

# Shift one chain length in and out again, with some cycles to spare
set cycles [expr {2 * (($flop_total + $chain_count - 1) / $chain_count) + 64}]
check_time "simulating $cycles shift cycles at $period_ns ns"
set log [open $work/simulation.log w]
set pipe [open [list | $simulate --files $work/files.f --top scan_shift_tb --folder $work/simulator \
  +cycles=$cycles +period_ns=$period_ns 2>@1] r]
set measured [dict create]
set sources [dict create]
while {[gets $pipe line] >= 0} {
  puts $log $line
  puts $line
  if {[regexp {^scan_shift_tb: chain (\d+) delay (\d+) inverted (\d) compared (\d+)} $line -> chain delay inverted compared]} {
    dict set measured $chain [list $delay $inverted $compared]
  } elseif {[regexp {^scan_shift_tb: chain (\d+) delay none} $line -> chain]} {
    dict set measured $chain {}
  } elseif {[regexp {^scan_shift_tb: chain (\d+) repeats (scan_in\[\d+\] at delay \d+ inverted \d)} $line -> chain source]} {
    dict lappend sources $chain $source
  }
}
close $log
if {[catch {close $pipe} message]} {
  check_fail simulation "the simulator failed: [lindex [split $message \n] end]"
} else {
  check_pass simulation "ran $cycles cycles, log in $work/simulation.log"
}
check_time "simulation done"

# judge each chain by its trace and by what the simulation shifted out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $traced $chain] length inversions problem
  if {![dict exists $measured $chain]} {
    set seen "the simulation gave no result"
  } elseif {[dict get $measured $chain] eq {}} {
    set seen "scan_out\[$chain\] never repeats scan_in\[$chain\]"
    if {[dict exists $sources $chain]} {
      append seen " (it repeats [join [dict get $sources $chain] {, }])"
    }
  } else {
    lassign [dict get $measured $chain] delay inverted compared
    set seen "scan_out\[$chain\] repeats scan_in\[$chain\] after $delay cycles, [expr {$inverted ? {inverted} : {not inverted}}], $compared bits compared"
  }
  if {$problem ne ""} {
    check_fail chain/$chain "$problem, $length flops back from scan_out\[$chain\], and $seen"
    continue
  }
  if {![dict exists $measured $chain] || [dict get $measured $chain] eq {}} {
    check_fail chain/$chain "$length flops and $inversions inversions traced, but $seen"
  } elseif {$delay != $length || $inverted != $inversions % 2} {
    check_fail chain/$chain "$length flops and $inversions inversions traced, but $seen"
  } else {
    check_pass chain/$chain "$length flops, $inversions inversions, $seen"
  }
}

# every flop must shift in one of the chains
set outside [lmap inst $flops {
  if {[dict exists $in_chain $inst]} {
    continue
  }
  check_plain_name [$inst getName]
}]
check_expect members [expr {$flop_total > 0 && [llength $outside] == 0}] \
  "[dict size $in_chain] of $flop_total flops on the chains[expr {[llength $outside] > 0 ? ", missing [join [lrange $outside 0 2] {, }]" : ""}]"
check_finish
