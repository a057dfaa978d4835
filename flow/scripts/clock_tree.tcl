# Clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set flavour [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_$flavour]
set branch_master [$db findMaster BUFx8_ASAP7_75t_$flavour]
set trunk_step 40.0

# Keep the room beside the slot columns through the legalizations below
source [file join [file dirname [info script]] column_room.tcl]

# Estimate clock wires on M5, where the trunk and upper levels run
set_wire_rc -clock -layer M5

set clock_net [[$block findBTerm clk] getNet]

proc clock_is_register {master} {
  return [regexp {^(SDFH|DFF|ASYNC_DFF)} [$master getName]]
}

proc clock_is_stop {master} {
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ASYNC_DFF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

# Every SRAM clock pin sits behind a clock gate of its own, enabled by the
# access. Take those gates off the clock, so that the tree builder puts no
# separate macro tree under them. They are hung on register leaves after
# the tree is built, next to the pins that they drive.
set ::clock_macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    utl::error FLW 942 "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {set sink} else continue
  }]
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    lappend ::clock_macro_gates [$inst getName]
  }
}
foreach name $::clock_macro_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}
puts "clock_tree: [llength $::clock_macro_gates] SRAM clock gates taken off the clock"

# Walk from a set of nets through combinational cells to the registers at
# the end. Forward goes to register inputs, backward to register outputs.
proc clock_port_registers {nets direction} {
  set seen {}
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      if {[clock_is_stop $master]} {
        if {[clock_is_register $master]} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Find the port registers: every register that an input port reaches or that
# reaches an output port. scan_en reaches every flop and is left out, and
# clk is the clock itself.
proc clock_port_nets {block patterns} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || $name in {clk scan_en} || ![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  return [list $inputs $outputs]
}

proc clock_registers_at {block ports} {
  lassign $ports inputs outputs
  set found {}
  foreach inst [concat [clock_port_registers $inputs forward] [clock_port_registers $outputs backward]] {
    dict set found [$inst getName] $inst
  }
  return $found
}

# Registers at the streams, the reset and the scan ports. A chain's first
# and last flop may sit behind a clock gate, which scan shift holds open, so
# those stay on their gate's branch. A gated register at any other port is
# an error, because the port branch must be ungated.
set functional [clock_registers_at $block [clock_port_nets $block {in_* out_* rst_n}]]
set scan [clock_registers_at $block [clock_port_nets $block {scan_*}]]
set port_registers {}
set by_unit {}
set gated {}
set scan_gated {}
foreach {name inst} [dict merge $scan $functional] {
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    if {[dict exists $functional $name]} {
      lappend gated $name
    } else {
      lappend scan_gated $name
    }
    continue
  }
  lappend port_registers $inst
  regexp {^([^.]+)} [string map {\\ {}} $name] -> unit
  dict incr by_unit $unit
}
puts "clock_tree: [llength $port_registers] port registers on the port branch: $by_unit"
puts "clock_tree: [llength $scan_gated] scan chain ends behind clock gates stay there"
if {[llength $gated]} {
  utl::error FLW 940 "[llength $gated] port registers are behind a clock gate, such as [lindex $gated 0]"
}

# Centre of the datapath columns: the registers of the match lanes and the
# interpolator
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(interpolator|match_array\.g_lane)} $name] && [clock_is_register [$inst getMaster]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $xs]} {
  utl::error FLW 941 "no register of the match lanes or the interpolator found"
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# Lay the trunk from the clk pin north, then along to the centre, with a
# buffer at least every trunk_step microns
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set start_y [expr {[$core yMin] + [$trunk_master getHeight]}]
set length [expr {abs($centre_y - $start_y) + abs($centre_x - $pin_x)}]
set stages [expr {max(2, int(ceil(double($length) / $dbu / $trunk_step)) + 1)}]
set points {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$length * $stage / ($stages - 1)}]
  set rise [expr {abs($centre_y - $start_y)}]
  if {$along <= $rise} {
    lappend points [list $pin_x [expr {$start_y + $along}]]
  } else {
    set sign [expr {$centre_x >= $pin_x ? 1 : -1}]
    lappend points [list [expr {$pin_x + $sign * ($along - $rise)}] $centre_y]
  }
}

# Move every sink off the port net, then chain the trunk buffers
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set from $clock_net
set stage 0
foreach point $points {
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
  set to [odb::dbNet_create $block clock_trunk_net_$stage]
  $to setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
  set from $to
  incr stage
}
set core_net $from
foreach iterm $sinks {
  $iterm connect $core_net
}
puts [format "clock_tree: trunk of %d buffers from (%.1f, %.1f) to the column centre (%.1f, %.1f) um" \
  $stages [expr {double($pin_x) / $dbu}] [expr {double($start_y) / $dbu}] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Hang the port registers on one branch of their own. Its root is a sibling
# of the last trunk buffer, so the tree builder takes it as a root and not
# as a sink of the core tree.
set branch_net [[[$block findInst clock_trunk_[expr {$stages - 1}]] findITerm A] getNet]
set port_net [odb::dbNet_create $block clock_ports]
$port_net setSigType CLOCK
set port_root [odb::dbInst_create $block $branch_master clock_ports_root]
[$port_root findITerm A] connect $branch_net
[$port_root findITerm Y] connect $port_net
lassign [lindex $points end] x y
$port_root setLocation [expr {int($x)}] [expr {int($y)}]
$port_root setPlacementStatus PLACED
foreach inst $port_registers {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $port_net
}

# Give the interpolator's vertical taps and the registers of its vertical
# filters a branch of their own, rooted beside the port branch and placed
# at the centre of the filters. On the core tree the taps and filters were
# parted at its second level, and a tap launched 44.6 ps after the filter
# register that captured it. Below one root the tree builder's skew bound
# holds between them.
set vertical_registers {}
set xs {}
set ys {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {![clock_is_register [$inst getMaster]] || ![regexp {^u_interpolator\.(vertical_taps\[|g_vertical\[\d+\]\.u_filter\.)} $name -> kind]} {
    continue
  }
  lappend vertical_registers $inst
  if {$kind ne "vertical_taps\["} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $xs]} {
  utl::error FLW 943 "no register of the vertical filters on [$core_net getName]"
}
set vertical_net [odb::dbNet_create $block clock_vertical]
$vertical_net setSigType CLOCK
set vertical_root [odb::dbInst_create $block $branch_master clock_vertical_root]
[$vertical_root findITerm A] connect $branch_net
[$vertical_root findITerm Y] connect $vertical_net
$vertical_root setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
$vertical_root setPlacementStatus PLACED
foreach inst $vertical_registers {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $vertical_net
}
puts [format "clock_tree: %d vertical tap and filter registers on a branch rooted at (%.1f, %.1f) um" \
  [llength $vertical_registers] [expr {[lindex [$vertical_root getLocation] 0] / double($dbu)}] \
  [expr {[lindex [$vertical_root getLocation] 1] / double($dbu)}]]

# Keep the hand-laid cells through the tree and the repairs
set_dont_touch [get_cells {clock_trunk_* clock_ports_root clock_vertical_root}]

# Build the tree from the clock port. The trunk and the port root are kept,
# and the branches below them are balanced against each other.
set ::clock_core_net [$core_net getName]
set options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set options $::env(CLOCK_TREE_OPTIONS)
}
set ::env(CTS_ARGS) $options
puts "clock_tree: [llength [$core_net getITerms]] pins on the trunk's end, [llength $port_registers] on the port branch, [llength $vertical_registers] on the vertical branch"
