# Metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_clock [clock milliseconds]

# Report the time of each step
proc eco_elapsed {step} {
  set now [clock milliseconds]
  puts [format "eco: %s took %.1f s" $step [expr {($now - $::eco_clock) / 1000.0}]]
  set ::eco_clock $now
}

# Load the released layout
load_design release.odb release.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_insts_before [llength [$block getInsts]]
eco_elapsed "loading the released layout"

# Time it on its own extraction
proc eco_timing {label} {
  set spef [file join $::env(RESULTS_DIR) eco_timing.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts "eco: $label: [join $figures {; }]"
}
eco_timing "released layout"
eco_elapsed "extraction and timing"

# Find existing objects. Registers go by their RTL name, to which synthesis
# appends the kind of flip-flop after a dollar sign, and the database escapes
# the brackets of bus bits.
proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

set eco_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} [eco_plain [$inst getName]] match register]} {
    dict lappend eco_registers $register $inst
  }
}

proc eco_instance {name} {
  if {[llength $name] > 1} {
    return [eco_driver_of $name]
  }
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict exists $::eco_registers $name]} {
    set found [dict get $::eco_registers $name]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    error "eco: $name names [llength $found] registers"
  }
  error "eco: no instance or register $name in the released layout"
}

# Find the cell that drives a pin's net, given as {driver INSTANCE PIN KIND},
# and stop unless its master matches KIND, so that a description written for
# one netlist can't rewire another one's gate
proc eco_driver_of {name} {
  lassign $name form inst_name pin kind
  if {$form ne "driver" || $kind eq ""} {
    error "eco: $name is neither an instance nor {driver INSTANCE PIN KIND}"
  }
  set net [[eco_pin [eco_instance $inst_name] $pin] getNet]
  if {$net eq "NULL" || [eco_driver $net] eq "NULL"} {
    error "eco: $inst_name/$pin has no driver"
  }
  set driver [eco_driver $net]
  set master [[$driver getMaster] getName]
  if {![string match $kind $master]} {
    error "eco: $inst_name/$pin is driven by [eco_plain [$driver getName]] ($master), not by $kind"
  }
  return $driver
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [eco_plain [$inst getName]] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc eco_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "eco: [eco_plain [$inst getName]] has [llength $outputs] signal outputs"
  }
  return [lindex $outputs 0]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Take the net of a source. A name that begins with eco_ is a new net of
# this ECO, made when first named. {pin INSTANCE PIN} is the net on a pin of
# an existing cell and {net NAME} an existing net. A third word, copy or
# inverse, takes instead the net of the buffer or inverter tree below it
# that carries the same value or its complement and whose driver lies
# nearest the cell that takes it, so that a load joins a reset or enable
# tree near its leaves. Fractional drivers (xp) are taken only where the
# tree has no other, because a spare's wire can be long for them.
proc eco_source {source near} {
  if {[llength $source] == 1} {
    if {![string match eco_* $source]} {
      error "eco: new net $source must begin with eco_"
    }
    set net [$::block findNet $source]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $source]
      lappend ::eco_new_nets $net
    }
    return $net
  }
  lassign $source form name pin_or_tree tree
  switch $form {
    pin {
      set net [[eco_pin [eco_instance $name] $pin_or_tree] getNet]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
      }
      set tree $pin_or_tree
    }
    default {
      error "eco: source $source is neither a new net, a pin nor a net"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for the source $source"
  }
  if {$tree eq ""} {
    return $net
  }
  if {$tree ni {copy inverse}} {
    error "eco: $tree in the source $source is neither copy nor inverse"
  }
  set wanted [expr {$tree eq "inverse"}]
  lassign [$near getLocation] x y
  set best NULL
  set search [list [list $net 0]]
  while {[llength $search] > 0} {
    set search [lassign $search entry]
    lassign $entry tree_net inverted
    set driver [eco_driver $tree_net]
    if {$inverted == $wanted && $driver ne "NULL"} {
      set distance [eco_distance $driver $x $y]
      set weak [string match *xp* [[$driver getMaster] getName]]
      if {$best eq "NULL" || $weak < $best_weak || ($weak == $best_weak && $distance < $best_distance)} {
        set best $tree_net
        set best_distance $distance
        set best_weak $weak
      }
    }
    foreach iterm [$tree_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        BUF* - HB* { set flip 0 }
        INV* { set flip 1 }
        default { continue }
      }
      set branch [[eco_output $inst] getNet]
      if {$branch ne "NULL"} {
        lappend search [list $branch [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net below $source carries its [expr {$wanted ? {complement} : {value}}]"
  }
  return $best
}

# Change one connection. Spares and kept cells are dont_touch, so the mark is
# lifted for the change and set again after it.
set eco_touched {}
set eco_ties {}
set eco_new_nets {}
set eco_reconnected {}
set eco_pins {}

proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_touched $old
  }
  $iterm connect $net
  lappend ::eco_touched $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  if {[lsearch -exact $::eco_reconnected $inst] < 0} {
    lappend ::eco_reconnected $inst
  }
  lappend ::eco_pins $iterm
  set from [expr {$old eq "NULL" ? "no net" : [eco_plain [$old getName]]}]
  puts "eco: [eco_plain [$inst getName]]/[[$iterm getMTerm] getName] from $from to [eco_plain [$net getName]]"
}

# ECO description commands

# Build a gate from the free spare of a kind (a pattern of cell names)
# nearest to an anchor, driving a new net. The anchor is an existing cell or
# a new net, whose driver then stands for it. Inputs that are not named stay
# on their tie cells.
set eco_spare_pattern spare_*
set eco_taken {}

# Take the free spare of a kind nearest to a point
proc eco_free_spare {kind x y} {
  set spare NULL
  foreach inst [$::block getInsts] {
    if {![string match $::eco_spare_pattern [$inst getName]]
        || ![string match $kind [[$inst getMaster] getName]]
        || [lsearch -exact $::eco_taken $inst] >= 0} {
      continue
    }
    set net [[eco_output $inst] getNet]
    if {$net ne "NULL" && [eco_loads $net] > 0} {
      continue
    }
    if {$spare eq "NULL" || [eco_distance $inst $x $y] < $best} {
      set spare $inst
      set best [eco_distance $inst $x $y]
    }
  }
  if {$spare eq "NULL"} {
    error "eco: no free spare of kind $kind is left"
  }
  lappend ::eco_taken $spare
  return $spare
}

proc eco_gate {output kind anchor inputs} {
  if {[string match eco_* $anchor]} {
    set net [$::block findNet $anchor]
    if {$net eq "NULL" || [eco_driver $net] eq "NULL"} {
      error "eco: anchor $anchor has no driver yet"
    }
    set near [eco_driver $net]
  } else {
    set near [eco_instance $anchor]
  }
  lassign [$near getLocation] x y
  set spare [eco_free_spare $kind $x $y]
  puts [format "eco: %s (%s) for %s, %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
    $output [expr {double([eco_distance $spare $x $y]) / [$::block getDbUnitsPerMicron]}] $anchor]
  eco_connect [eco_output $spare] [eco_source $output $spare]
  foreach {pin source} $inputs {
    eco_connect [eco_pin $spare $pin] [eco_source $source $spare]
  }
}

# Move an input pin of an existing cell onto the net of a source
proc eco_move {name pin source} {
  set inst [eco_instance $name]
  eco_connect [eco_pin $inst $pin] [eco_source $source $inst]
}

# Stop unless an input pin of an existing cell carries the net of a source,
# so that a pin found by its place in a synthesized cone is the one meant
proc eco_expect {name pin source} {
  set inst [eco_instance $name]
  set net [[eco_pin $inst $pin] getNet]
  set expected [eco_source $source $inst]
  if {$net ne $expected} {
    set have [expr {$net eq "NULL" ? "no net" : [eco_plain [$net getName]]}]
    error "eco: [eco_plain [$inst getName]]/$pin carries $have, not $source ([eco_plain [$expected getName]])"
  }
}

# Swap the nets of two like input pins, as of a NAND's inputs
proc eco_swap {name first second} {
  set inst [eco_instance $name]
  set first_pin [eco_pin $inst $first]
  set second_pin [eco_pin $inst $second]
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  eco_connect $first_pin $second_net
  eco_connect $second_pin $first_net
}

# List the scan inputs of one chain in order, from the net of its scan_in
# port through buffers and inverters, and stop unless it ends on a scan_out
# port
proc eco_chain {port} {
  set pins {}
  set net [$port getNet]
  while {1} {
    set next {}
    set ends 0
    set tree [list $net]
    while {[llength $tree] > 0} {
      set tree [lassign $tree branch]
      foreach bterm [$branch getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set ends 1
        }
      }
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          set output [[eco_output $inst] getNet]
          if {$output ne "NULL"} {
            lappend tree $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $iterm
        }
      }
    }
    if {[llength $next] == 0 && $ends} {
      return $pins
    }
    if {[llength $next] != 1} {
      error "eco: the chain from [$port getName] breaks after [llength $pins] flip-flops"
    }
    set pin [lindex $next 0]
    lappend pins $pin
    set net [[eco_pin [$pin getInst] QN] getNet]
  }
}

# Stitch the spare flip-flop that drives a new net into the shortest scan
# chain, ahead of that chain's flip-flop nearest to it, with the scan enable
# from the nearest leaf of its tree. The chains then keep their lengths
# within one flip-flop of each other.
proc eco_scan {output args} {
  set buffer_in {}
  set buffer_out {}
  foreach {option kind} $args {
    switch -- $option {
      -in { set buffer_in $kind }
      -out { set buffer_out $kind }
      default { error "eco: eco_scan takes -in KIND and -out KIND, not $option" }
    }
  }
  set net [$::block findNet $output]
  if {$net eq "NULL" || [eco_driver $net] eq "NULL"} {
    error "eco: $output has no flip-flop to stitch"
  }
  set spare [eco_driver $net]
  set shortest {}
  foreach port [$::block getBTerms] {
    if {[string match scan_in* [$port getName]] && [$port getNet] ne "NULL"} {
      set chain [eco_chain $port]
      if {$shortest eq {} || [llength $chain] < [llength $shortest]} {
        set shortest $chain
        set chain_port [$port getName]
      }
    }
  }
  if {$shortest eq {}} {
    error "eco: no scan chain found"
  }
  lassign [$spare getLocation] x y
  set ahead NULL
  foreach pin $shortest {
    set distance [eco_distance [$pin getInst] $x $y]
    if {$ahead eq "NULL" || $distance < $best} {
      set ahead $pin
      set best $distance
    }
  }
  puts [format "eco: stitching %s into the chain of %s (%d flip-flops) ahead of %s, %.1f um away" \
    [$spare getName] $chain_port [llength $shortest] [eco_plain [[$ahead getInst] getName]] \
    [expr {double($best) / [$::block getDbUnitsPerMicron]}]]
  set scan_in [$ahead getNet]
  if {$buffer_in ne ""} {
    set scan_in [eco_scan_buffer ${output}_scan_in $buffer_in $spare $scan_in]
  }
  eco_connect [eco_pin $spare SI] $scan_in
  eco_connect [eco_pin $spare SE] [eco_source {net scan_en copy} $spare]
  set scan_out $net
  if {$buffer_out ne ""} {
    set scan_out [eco_scan_buffer ${output}_scan_out $buffer_out [$ahead getInst] $net]
  }
  eco_connect $ahead $scan_out
}

# Put a spare buffer nearest a cell on a scan link, for hold, and return
# the net that it drives
proc eco_scan_buffer {name kind near source} {
  lassign [$near getLocation] x y
  set spare [eco_free_spare $kind $x $y]
  puts [format "eco: %s (%s) buffers the scan link %s" [$spare getName] [[$spare getMaster] getName] $name]
  set net [eco_source $name $spare]
  eco_connect [eco_output $spare] $net
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      eco_connect $iterm $source
    }
  }
  return $net
}

# Set a metal-programmable bit: move its net from the wrapper's tie-low cell
# to its tie-high cell, or back. Whatever the other cell drove, an unread net
# or none, goes to the cell that the bit leaves.
proc eco_tie {wrapper value} {
  set ties [dict create]
  foreach inst [$::block getInsts] {
    if {[string match "[eco_plain $wrapper].*" [eco_plain [$inst getName]]]} {
      switch -glob [[$inst getMaster] getName] {
        TIEHI* { dict lappend ties 1 $inst }
        TIELO* { dict lappend ties 0 $inst }
      }
    }
  }
  foreach level {0 1} {
    if {![dict exists $ties $level] || [llength [dict get $ties $level]] != 1} {
      error "eco: $wrapper must hold one tie-high and one tie-low cell"
    }
  }
  set from [eco_output [dict get $ties [expr {1 - $value}]]]
  set to [eco_output [dict get $ties $value]]
  set bit [$from getNet]
  set other [$to getNet]
  if {$bit eq "NULL" || [eco_loads $bit] == 0} {
    error "eco: the bit of $wrapper is not on its tie cell for [expr {1 - $value}]"
  }
  if {$other ne "NULL" && [eco_loads $other] > 0} {
    error "eco: the tie cell for $value in $wrapper drives [eco_plain [$other getName]]"
  }
  eco_connect $to $bit
  lappend ::eco_ties [list [eco_plain $wrapper] $value [eco_plain [$bit getName]]]
  if {$other ne "NULL"} {
    eco_connect $from $other
  } else {
    set inst [$from getInst]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $from disconnect
    $inst setDoNotTouch $marked
  }
}

# Apply the description inside an incremental routing session
global_route -start_incremental
puts "eco: applying $::env(ECO_DESCRIPTION)"
source $::env(ECO_DESCRIPTION)

# Check that every new net has one driver and a load
foreach net $eco_new_nets {
  set drivers [expr {[llength [$net getITerms]] - [eco_loads $net]}]
  if {$drivers != 1 || [eco_loads $net] == 0} {
    error "eco: new net [$net getName] has $drivers drivers and [eco_loads $net] loads"
  }
}

# Drop empty nets left behind, and the wires of every touched net
set eco_rerouted {}
foreach net [lsort -unique $eco_touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "eco: removing the empty net [eco_plain [$net getName]]"
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend eco_rerouted $net
}
puts "eco: [llength $eco_reconnected] cells reconnected, [llength $eco_rerouted] nets to route: [join [lmap net $eco_rerouted {eco_plain [$net getName]}] { }]"

# List the spares taken, the new nets, every reconnected pin and every
# metal revision bit moved to another tie cell, for the checks of the
# patched layout
set changes [open [file join $::env(REPORTS_DIR) 5_eco_changes.txt] w]
foreach tie $eco_ties {
  puts $changes "tie [join $tie]"
}
foreach inst $eco_taken {
  puts $changes "spare [eco_plain [$inst getName]] [[$inst getMaster] getName]"
}
foreach net $eco_new_nets {
  puts $changes "net [eco_plain [$net getName]]"
}
foreach iterm $eco_pins {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    puts $changes "pin [eco_plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
  }
}
close $changes
eco_elapsed "applying the description"

# Route the touched nets
global_route -end_incremental
eco_elapsed "global routing"
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set eco_violations [detailed_route_num_drvs]
eco_elapsed "detailed routing"
if {$eco_violations > 0} {
  error "eco: detailed routing left $eco_violations violations"
}

# Stop on any cell that the router added or removed
if {[llength [$block getInsts]] != $eco_insts_before} {
  error "eco: the layout holds [llength [$block getInsts]] cells, the release $eco_insts_before"
}

eco_timing "patched layout"

# Count the electrical limits that the patched layout breaks
set eco_slew [sta::max_slew_violation_count]
set eco_capacitance [sta::max_capacitance_violation_count]
puts "eco: patched layout: $eco_slew slew and $eco_capacitance capacitance violations"
report_check_types -max_slew -max_capacitance -violators > [file join $::env(REPORTS_DIR) 5_eco_electrical.txt]

# Report the worst paths of the patched layout, and those through the new
# nets and into every reconnected input
set eco_paths [file join $::env(REPORTS_DIR) 5_eco_paths.txt]
report_checks -corner slow -path_delay max -fields {slew cap} -digits 1 > $eco_paths
report_checks -corner fast -path_delay min -fields {slew cap} -digits 1 >> $eco_paths
if {[llength $eco_new_nets] > 0} {
  set through [get_nets [lmap net $eco_new_nets {$net getName}]]
  report_checks -through $through -corner slow -path_delay max -fields {slew cap} -digits 1 >> $eco_paths
  report_checks -through $through -corner fast -path_delay min -fields {slew cap} -digits 1 >> $eco_paths
}
set eco_inputs [lsort -unique [lmap iterm $eco_pins {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set _ "[$iterm getInst]/[[$iterm getMTerm] getName]"
}]]
if {[llength $eco_inputs] > 0} {
  set pins [get_pins [lmap entry $eco_inputs {
    lassign [split $entry /] inst pin
    set _ "[$inst getName]/$pin"
  }]]
  report_checks -to $pins -corner fast -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $eco_paths
}
puts "eco: worst paths of the patched layout and of the new logic written to $eco_paths"
eco_elapsed "extraction and timing"

# Hand the patched layout to the flow's fill, final report and GDS steps in
# place of a routed one
write_db [file join $::env(RESULTS_DIR) 5_route.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
eco_elapsed "writing the patched layout"
