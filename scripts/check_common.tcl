# Shared parts of the layout checks

set check_passed 0
set check_failed 0
set check_failed_items {}

proc check_pass {item message} {
  global check_name check_passed
  incr check_passed
  puts "$check_name: PASS $item: $message"
}

proc check_fail {item message} {
  global check_name check_failed check_failed_items
  incr check_failed
  lappend check_failed_items $item
  puts "$check_name: FAIL $item: $message"
}

proc check_note {message} {
  global check_name
  puts "$check_name: $message"
}

proc check_expect {item ok message} {
  if {$ok} {
    check_pass $item $message
  } else {
    check_fail $item $message
  }
}

# Close the check: any failure, or no item at all, exits 1, unless every
# failed item is listed as open in a pending file (CHECK_PENDING) by its item
# name as the key, such as slvt_share or chain/*
proc check_finish {} {
  global check_name check_passed check_failed check_failed_items
  puts "$check_name: $check_passed items pass, $check_failed fail"
  if {$check_passed == 0} {
    exit 1
  }
  if {$check_failed == 0} {
    exit 0
  }
  set keys {}
  if {[info exists ::env(CHECK_PENDING)]} {
    foreach file $::env(CHECK_PENDING) {
      if {[file readable $file]} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
          if {[regexp {^(\S+)\s+\S} $line -> key] && [string first : $key] < 0} {
            lappend keys $key
          }
        }
        close $handle
      }
    }
  }
  foreach item $check_failed_items {
    set listed 0
    foreach key $keys {
      if {[string match $key $item]} {
        set listed 1
      }
    }
    if {!$listed} {
      exit 1
    }
  }
  puts "$check_name: every failed item is listed as open in $::env(CHECK_PENDING)"
  exit 0
}

# Stop on a missing input, so that a check that can't run fails
proc check_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail input "$variable is not set"
    check_finish
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      check_fail input "$variable names $path, which can't be read"
      check_finish
    }
  }
  return $::env($variable)
}

# Read a DEF into a database of its own, so that one check can read two
proc check_read_def {def_file} {
  global check_dbu
  set db [odb::dbDatabase_create]
  foreach lef [check_input CHECK_LEFS] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    check_fail input "$def_file holds no design"
    check_finish
  }
  set block [$chip getBlock]
  set check_dbu [$block getDbUnitsPerMicron]
  check_note "read $def_file, [llength [$block getInsts]] instances"
  return $block
}

# Names as written in the RTL, whatever the separator or escapes
proc check_plain_name {name} {
  return [string map {\\ "" / .} $name]
}

proc check_is_flop {master_name} {
  return [regexp {^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc check_is_scan_flop {master_name} {
  return [regexp {^SDF} $master_name]
}

# A spare flip-flop has a spare's name and drives nothing. It stands outside
# the chains with its scan pins tied low.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_plan.tcl]
proc check_is_spare_flop {inst} {
  if {![check_is_flop [[$inst getMaster] getName]] || [spare_plan::island_of [$inst getName]] eq {}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Buffers, inverters and delay cells pass a signal on unchanged in kind
proc check_is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB\d|CKINV)} $master_name]
}

proc check_is_physical {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

proc check_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through repeaters to a port or a cell pin
proc check_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [check_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![check_is_repeater [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Follow a net forward through repeaters; return the cell pins and output
# ports reached that are not repeater inputs
proc check_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[check_is_repeater [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

proc check_um {value} {
  global check_dbu
  return [expr {double($value) / $check_dbu}]
}

# Read a make variable as the settings file assigns it, without expansion
proc check_setting {file name} {
  set value ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $handle
  return $value
}
