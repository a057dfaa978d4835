# SRAM path classes

proc sram_fail {message} {
  puts "report_sram_paths: FAIL $message"
  exit 1
}

proc sram_note {message} {
  puts "report_sram_paths: $message"
}

proc sram_input {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    sram_fail "$variable is not set"
  }
  return $::env($variable)
}

proc sram_files {variable} {
  set paths [sram_input $variable]
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
      sram_fail "$variable names $path, which is missing or empty"
    }
  }
  return $paths
}

set corner [sram_input REPORT_CORNER]
set check [sram_input REPORT_CHECK]
set masters [sram_input REPORT_MASTERS]
set table_file [sram_input REPORT_TABLE]
if {$check ni {setup hold}} {
  sram_fail "REPORT_CHECK is '$check', not setup or hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

# Read one corner's libraries, the layout and its parasitics
foreach lib [sram_files REPORT_LIBS] {
  read_liberty $lib
}
foreach master $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    sram_fail "no library holds the master $master"
  }
}
foreach lef [sram_files REPORT_LEFS] {
  read_lef $lef
}
read_def [sram_files REPORT_DEF]
set ::clock_tree_built 1
set ::sdc_corner $corner
read_sdc [sram_files REPORT_SDC]
set_propagated_clock [all_clocks]
read_spef [sram_files REPORT_SPEF]
sram_note "$corner $check: [file tail $::env(REPORT_DEF)], $::env(REPORT_SDC), wires from $::env(REPORT_SPEF)"

# Pins of each class by the macros' own pin names, from their LEF and
# Liberty. A write mask goes with the write data.
set classes {
  read_data {rd_out rdata_out}
  address {addr_in raddr_in waddr_in}
  write_data {wd_in wdata_in wmask_in}
  enables {ce_in we_in ren_in wen_in}
}
set clock_pins {clk rclk wclk}

proc lib_name {pin} {
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} name
  return $name
}

# Follow a macro's clock pin back through the tree's buffers to the clock
# gate that drives it, and return the gate's enable pin
proc gate_enable {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input lib_pin_name] eq "ENA"} {
          return $input
        }
      }
      return {}
    }
    if {![regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
      return {}
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return {}
}

# Worst path of one class: the paths through the read data, or into the
# other pins
proc class_paths {class pins delay} {
  set where [expr {$class eq "read_data" ? "-through" : "-to"}]
  set ends [find_timing_paths $where $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list $where $worst]
}

# Worst slack by master and class
set rows {}
set excerpts {}
foreach master $masters {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $cells] == 0} {
    sram_fail "no instance of the master $master"
  }
  set by_class {}
  set gates {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set name [lib_name $pin]
      dict for {class names} $classes {
        if {$name in $names} {
          dict lappend by_class $class $pin
        }
      }
      if {$name in $clock_pins} {
        set enable [gate_enable $pin]
        if {$enable ne {}} {
          dict lappend by_class enables $enable
          lappend gates [get_full_name $enable]
        }
      }
    }
  }
  sram_note "$master: [llength $cells] instances, [llength [lsort -unique $gates]] clock gate enables"
  foreach class [dict keys $classes] {
    if {![dict exists $by_class $class]} {
      sram_fail "$master has no pin of the class $class ([dict get $classes $class])"
    }
    set pins [dict get $by_class $class]
    lassign [class_paths $class $pins $delay] where end
    if {$end eq {}} {
      sram_fail "$class of $master: no $check path matches its [llength $pins] pins"
    }
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend rows [list $master $class $slack $start $finish]
    if {![dict exists $excerpts $class] || $slack < [lindex [dict get $excerpts $class] 0]} {
      dict set excerpts $class [list $slack $master $where $pins]
    }
  }
}

# Table, and the worst path of each class in full
set text "# SRAM paths at $corner, $check, written by scripts/report_sram_paths.tcl from $::env(REPORT_DEF) and $::env(REPORT_SDC)\n"
append text "master\tclass\tcheck\tcorner\tslack_ps\tstartpoint\tendpoint\n"
puts [format "%-20s %-11s %10s  %s" master class "$check ps" "endpoint"]
foreach row $rows {
  lassign $row master class slack start finish
  append text [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s\n" $master $class $check $corner $slack $start $finish]
  puts [format "%-20s %-11s %10.1f  %s" $master $class $slack $finish]
}
file mkdir [file dirname $table_file]
set handle [open $table_file.partial w]
puts -nonewline $handle $text
close $handle
file rename -force $table_file.partial $table_file
dict for {class worst} $excerpts {
  lassign $worst slack master where pins
  puts "\nreport_sram_paths: worst $class path, $master, $check at $corner"
  report_checks $where $pins -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1
}
sram_note "wrote $table_file, [llength $rows] rows"
