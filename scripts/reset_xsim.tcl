# Four-state reset simulation of the RTL

package require json

set check_name reset_xsim
source [file join [file dirname [info script]] check_common.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize build/simchecks/reset]
if {[info exists ::env(RESET_WORK)] && $::env(RESET_WORK) ne ""} {
  set work [file normalize $::env(RESET_WORK)]
}
set simulate [file join $root tools simulate.sh]
if {[info exists ::env(SIMULATE)] && $::env(SIMULATE) ne ""} {
  set simulate $::env(SIMULATE)
}
file mkdir $work

# Take the RTL from the design description. A file of the same name in
# RESET_RTL_COPY stands in for its original, so that a bad copy can be run.
set description [file join $root design.json]
if {![file readable $description]} {
  check_fail input "$description can't be read"
  check_finish
}
set handle [open $description r]
set design [json::json2dict [read $handle]]
close $handle
set copy_dir ""
if {[info exists ::env(RESET_RTL_COPY)] && $::env(RESET_RTL_COPY) ne ""} {
  set copy_dir [file normalize $::env(RESET_RTL_COPY)]
}
set sources {}
foreach name [dict get $design files] {
  set copy [file join $copy_dir [file tail $name]]
  if {$copy_dir ne "" && [file exists $copy]} {
    check_note "$name taken from $copy"
    lappend sources $copy
  } else {
    lappend sources [file join $root $name]
  }
}

# add the SRAM models, the kit's clock gate and tie cells, and the testbench
lappend sources {*}[lsort [glob -nocomplain [file join $root views *.v]]]
lappend sources [file join $root tests units icg_lvt.v] [file join $root tests units tie_lvt.v]
lappend sources [file join $root tests sim reset_xsim_tb.sv]
set kit_model $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
foreach path [list {*}$sources $kit_model] {
  if {![file readable $path]} {
    check_fail input "$path can't be read"
    check_finish
  }
}
set handle [open $work/files.f w]
puts $handle [join $sources \n]
puts $handle "-v $kit_model"
close $handle
check_note "[llength $sources] sources listed in $work/files.f"

# Run from an unknown start with the idle beat fields at 0 and unknown,
# then from random two-state starts
set top [dict get $design top]
set runs [list \
  [list unknown_start "" {}] \
  [list unknown_idle_data "" {+idle_data=unknown}] \
  [list random_start_1 $top:1 {}] \
  [list random_start_2 $top:2 {}] \
  [list random_start_3 $top:3 {}]]
foreach run $runs {
  lassign $run name start plusargs
  set command [list $simulate --files $work/files.f --top reset_xsim_tb --folder $work/$name]
  if {$start ne ""} {
    lappend command --random-start $start
  }
  check_note "run $name"
  set started [clock milliseconds]
  set log [open $work/$name.log w]
  set pipe [open [list | {*}$command {*}$plusargs 2>@1] r]
  set verdict ""
  set finding ""
  set error_line ""
  set summary ""
  while {[gets $pipe line] >= 0} {
    puts $log $line
    puts "  $line"
    if {[regexp {^reset_xsim_tb: (PASS|FAIL)$|^reset_xsim_tb: (FAIL), \d+ findings} $line -> pass fail]} {
      set verdict "$pass$fail"
    } elseif {$finding eq "" && [regexp {^reset_xsim_tb: FAIL (.*)} $line -> text]} {
      set finding $text
    } elseif {[regexp {^reset_xsim_tb: (\d+ cycles checked.*)} $line -> text]} {
      set summary $text
    } elseif {$error_line eq "" && [regexp -nocase {error} $line]} {
      set error_line [string trim $line]
    }
  }
  close $log
  set exit_failed [catch {close $pipe}]
  set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

  # Pass only on the testbench's own PASS in a run that ends without error
  set problems {}
  if {$finding ne ""} {
    lappend problems "first finding $finding"
  } elseif {$verdict ne "PASS"} {
    lappend problems "no verdict from the testbench"
  }
  if {$exit_failed && $verdict ne "FAIL"} {
    lappend problems "the simulator ends with an error[expr {$error_line eq {} ? {} : " ($error_line)"}]"
  }
  if {[llength $problems] == 0} {
    check_pass run/$name "$summary, in $seconds s"
  } else {
    check_fail run/$name "[join $problems {, }], log in $work/$name.log"
  }
}
check_finish
