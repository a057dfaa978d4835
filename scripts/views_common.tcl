# Shared parts of the view writers

set views_written {}
set views_partial {}

proc views_note {message} {
  global views_name
  puts "$views_name: $message"
}

# Stop without a view, so that make fails and no partial file is left
proc views_fail {message} {
  global views_name views_partial
  puts "$views_name: FAIL $message"
  foreach path $views_partial {
    file delete -force $path
  }
  exit 1
}

proc views_input {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    views_fail "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
      views_fail "$variable names $path, which is missing, unreadable or empty"
    }
  }
  return $::env($variable)
}

proc views_setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    views_fail "$variable is not set"
  }
  return $::env($variable)
}

# Write each view beside its final name, and move it there only once it
# is complete
proc views_partial_name {path} {
  global views_partial
  file mkdir [file dirname $path]
  set partial $path.partial
  file delete -force $partial
  lappend views_partial $partial
  return $partial
}

proc views_publish {partial path summary} {
  global views_partial views_written
  if {![file isfile $partial] || [file size $partial] == 0} {
    views_fail "$path came out empty"
  }
  file rename -force $partial $path
  set views_partial [lsearch -all -inline -not -exact $views_partial $partial]
  lappend views_written $path
  views_note [format "wrote %s, %d bytes, %s" $path [file size $path] $summary]
}

proc views_read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the cells, the macros and the routed layout
proc views_read_layout {} {
  foreach lef [views_input VIEWS_LEFS] {
    read_lef $lef
  }
  set def [views_input VIEWS_DEF]
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0 || [llength [$block getBTerms]] == 0} {
    views_fail "$def holds no placed design"
  }
  views_note "read $def: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
  return $block
}

# Cells with no signal pin, such as fill, taps and decaps
proc views_physical_masters {block} {
  set names {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend names [$master getName]
    }
  }
  return [lsort $names]
}

# Stop when a logic cell or macro of the layout has no model at this corner
proc views_check_models {block} {
  set physical [views_physical_masters $block]
  set missing {}
  set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
  foreach master $masters {
    if {$master ni $physical && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend missing $master
    }
  }
  if {[llength $missing]} {
    views_fail "no timing model for [llength $missing] cells of the layout, such as [lrange $missing 0 4]"
  }
  views_note "every one of [expr {[llength $masters] - [llength $physical]}] logic cells and macros has a timing model"
}

proc views_signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Read one corner's libraries and the routed layout, and stop on a cell
# without a model
proc views_read_corner {} {
  foreach lib [views_input VIEWS_LIBS] {
    read_liberty $lib
  }
  set block [views_read_layout]
  views_check_models $block
  return $block
}

# Read constraints for the built tree. The session's corner and mode are
# named as sign-off names them, in Tcl and in the environment, for
# constraints that differ by corner.
proc views_read_constraints {sdc} {
  set ::clock_tree_built 1
  foreach {name variable} {SIGNOFF_CORNER VIEWS_CORNER SIGNOFF_MODE VIEWS_MODE} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set ::env($name) $::env($variable)
      set ::$name $::env($variable)
    }
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[llength [all_clocks]] == 0} {
    views_fail "$sdc defines no clock"
  }
  views_note "read $sdc"
}

proc views_write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Copy an SDC with every file that it sources in place of the source line.
# The sign-off helper and the line that calls it are replaced by the
# reference register given, so the copy reads without the helper.
proc views_flatten_sdc {sdc reference} {
  set text ""
  set helper 0
  foreach line [split [string trimright [views_read_text $sdc] \n] \n] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      set helper 1
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> indent variable clock]} {
      if {!$helper || $reference eq ""} {
        views_fail "$sdc calls at_mean_arrival without the helper or a reference register"
      }
      append text "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]\n"
      continue
    }
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set inner [file join [file dirname $sdc] $name]
      if {![file readable $inner]} {
        views_fail "$sdc sources $inner, which can't be read"
      }
      append text [views_flatten_sdc $inner $reference]
      continue
    }
    if {[regexp {^\s*source\M} $line]} {
      views_fail "$sdc sources a file in a form that can't be inlined: $line"
    }
    append text $line\n
  }
  return $text
}

# Copy the functional view for the timing models, with the clock port left
# out of set_driving_cell and, unless kept for flat timing, without the
# outputs' load. The model writer counts the clock port's driving cell into
# every arc, and it times the clock-to-output arcs with the load and then
# adds the table's load on top, which put 37 ps too much on a weak output
# driver at 5 fF. The SoC's own tree drives clk and its wires load the pins.
proc views_timing_sdc {sdc path {keep_load 0}} {
  set kept ""
  set changed 0
  set loads 0
  foreach line [split [views_read_text $sdc] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line] != 1} {
        views_fail "$sdc sets a driving cell on other than all inputs: $line"
      }
      incr changed
    }
    if {[regexp {^\s*set_load\M} $line]} {
      incr loads
      if {!$keep_load} {
        continue
      }
    }
    append kept $line\n
  }
  if {$changed == 0 || $loads == 0} {
    views_fail "$sdc sets $changed driving cells and $loads loads, so the inputs' slew or the outputs' load is missing"
  }
  file mkdir [file dirname $path]
  views_write_text $path [string trimright $kept \n]\n
  views_note "[file tail $sdc] copied to $path with the clock port left out of $changed set_driving_cell lines[expr {$keep_load ? {} : { and no output load}}]"
  return $path
}

# Read the extracted parasitics, or estimate the wires where the run
# extracted none
proc views_read_parasitics {} {
  set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
  if {$spef ne "" && [file isfile $spef]} {
    if {[file size $spef] == 0} {
      views_fail "$spef is empty"
    }
    read_spef $spef
    return "parasitics from $spef"
  }
  source [views_input VIEWS_RC]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  views_note "NOTE no parasitics file at '$spef', so the wires are estimated from the placement"
  return "wires estimated from the placement"
}
