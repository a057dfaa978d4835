# Scan chain stitching

set stitch_block [ord::get_db_block]
set stitch_db [$stitch_block getDb]
set chain_count 16
set leaf_fanout 24
set trunk_fanout 12

# follow a net back through buffers and inverters to its source
proc stitch_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc stitch_net_of {iterm name} {
  upvar stitch_block block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc stitch_buffer {master name from to x y} {
  upvar stitch_block block
  set inst [odb::dbInst_create $block $master $name]
  [$inst getFirstInput] connect $from
  [$inst getFirstOutput] connect $to
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc stitch_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect the scan flops and refuse any flop left without scan
set flops {}
set flavour ""
foreach inst [$stitch_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFHx\d+_ASAP7_75t_(\w+)$} $master_name -> flavour_found]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] has SI connected already"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$flavour eq ""} {
      set flavour $flavour_found
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) is no scan flop"
  }
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  error "scan_stitch: $flop_total scan flops for $chain_count chains"
}
set leaf_master [$stitch_db findMaster BUFx4_ASAP7_75t_$flavour]
set trunk_master [$stitch_db findMaster BUFx8_ASAP7_75t_$flavour]

# find the reset synchronizer's stages in order
set sync_flops {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[string match u_reset_sync* [string map {\\ "" / .} [$inst getName]]]} {
    lappend sync_flops $inst
  }
}
set sync_order {}
set source_net [[$stitch_block findBTerm rst_n] getNet]
foreach stage $sync_flops {
  set next ""
  foreach inst $sync_flops {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || [lsearch $sync_order $inst] >= 0} {
      continue
    }
    set source [stitch_source $data_net]
    if {$source_net ne "NULL" && $sync_order eq {} && $source eq [list port rst_n]} {
      set next $inst
    } elseif {$sync_order ne {} && [lindex $source 0] eq "pin" && [[lindex $source 1] getInst] eq [lindex $sync_order end]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend sync_order $next
}
if {[llength $sync_order] < 2} {
  error "scan_stitch: no reset synchronizer of two or more stages fed by rst_n under u_reset_sync"
}
puts "scan_stitch: reset synchronizer [join [lmap inst $sync_order {$inst getName}] { -> }]"

# size the chains, longer ones first
set chain_sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_sizes [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count)}]
}

# order each strip of the die up its west half and down its east half
set by_x [lsort -integer -index 1 $flops]
set order {}
set first 0
foreach size $chain_sizes {
  set strip [lrange $by_x $first [expr {$first + $size - 1}]]
  set half [expr {$size / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }
  incr first $size
}

# keep the synchronizer's stages together and in their own order
foreach inst [lrange $sync_order 1 end] {
  set index [lsearch -exact $order $inst]
  set order [lreplace $order $index $index]
}
set index [lsearch -exact $order [lindex $sync_order 0]]
set order [linsert [lreplace $order $index $index] $index {*}$sync_order]

# No chain may end inside the synchronizer, whose early stages may only
# feed the next stage. Move the group towards the chain start until none does.
set ends {}
set first 0
foreach size $chain_sizes {
  incr first $size
  lappend ends [expr {$first - 1}]
}
set group [llength $sync_order]
for {set tries 0} {$tries < 8} {incr tries} {
  set start [lsearch -exact $order [lindex $sync_order 0]]
  set clash 0
  foreach end $ends {
    if {$end >= $start && $end < $start + $group - 1} {
      set clash 1
    }
  }
  if {!$clash} {
    break
  }
  set before [lindex $order [expr {$start - 1}]]
  set order [lreplace $order [expr {$start - 1}] [expr {$start + $group - 1}] {*}$sync_order $before]
}
if {$clash} {
  error "scan_stitch: could not keep the reset synchronizer inside one chain"
}

# stitch each chain from scan_in to scan_out
set first 0
set chain 0
foreach size $chain_sizes {
  set members [lrange $order $first [expr {$first + $size - 1}]]

  # buffer scan_in to the first flop
  set port [$stitch_block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $stitch_block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set head_net [odb::dbNet_create $stitch_block scan_chain_${chain}_head]
  lassign [stitch_centre [[lindex $members 0] findITerm SI]] x y
  stitch_buffer $leaf_master scan_in_buffer_$chain $port_net $head_net $x $y
  [[lindex $members 0] findITerm SI] connect $head_net

  # link each flop's QN to the next flop's SI
  set previous [lindex $members 0]
  set position 0
  foreach inst [lrange $members 1 end] {
    set net [stitch_net_of [$previous findITerm QN] scan_chain_${chain}_[incr position]]
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # take scan_out off its tie and drive it from the last flop
  set port [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set out_net [$port getNet]
  set tail_net [stitch_net_of [$previous findITerm QN] scan_chain_${chain}_tail]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_stitch: scan_out\[$chain\] has no driver to replace"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match TIE* $driver_master]} {
    $driver disconnect
    lassign [stitch_centre [$previous findITerm QN]] x y
    stitch_buffer $leaf_master scan_out_buffer_$chain $tail_net $out_net $x $y
  } elseif {[regexp {^(BUF|HB\d)} $driver_master]} {
    set input [$driver_inst getFirstInput]
    set source {}
    if {[$input getNet] ne "NULL"} {
      set source [stitch_source [$input getNet]]
    }
    if {[lindex $source 0] ne "pin" || ![string match TIE* [[[[lindex $source 1] getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver_inst getName], not from a tie cell"
    }
    $input disconnect
    $input connect $tail_net
    $driver_inst rename scan_out_buffer_$chain
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by $driver_master, not from a tie cell"
  }
  puts "scan_stitch: chain $chain has $size flops, [[lindex $members 0] getName] to [$previous getName]"

  incr first $size
  incr chain
}

# Drop tie cells that no longer drive anything. Those under dont_touch hold
# the metal revision bits, and the unread one of each pair stays for a
# metal change.
foreach inst [$stitch_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# find the scan enable net behind the port buffer
set root_net [[$stitch_block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [regexp {^(BUF|HB\d)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root_net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}

# Collect the enable pins behind any buffers and inverter pairs that
# placement added, and take those out, so that the tree below is built once
# and whole.
set sinks {}
set old_buffers {}
set nets [list [list $root_net 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d)} $master_name]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst getFirstOutput] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  $iterm connect $root_net
}
puts "scan_stitch: scan_en drives [llength $sinks] pins, [llength $old_buffers] buffers and inverters of placement taken out"

# Split the scan enable loads by location into leaves of at most
# leaf_fanout pins, then buffer the leaves level by level up to the root.
proc stitch_clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [stitch_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [stitch_clusters [lrange $sorted $half end] $limit]]
}

set points {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend points [list $iterm {*}[stitch_centre $iterm]]
  }
}
set enable_loads [llength $points]
set level 0
set limit $leaf_fanout
set master $leaf_master
while {[llength $points] > $trunk_fanout || $level == 0} {
  set next_points {}
  set index 0
  foreach cluster [stitch_clusters $points $limit] {
    set net [odb::dbNet_create $stitch_block scan_enable_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set buffer [stitch_buffer $master scan_enable_buffer_${level}_$index $root_net $net $x $y]
    lappend next_points [list [$buffer getFirstInput] $x $y]
    incr index
  }
  puts "scan_stitch: scan_en level $level has $index buffers"
  set points $next_points
  set limit $trunk_fanout
  set master $trunk_master
  incr level
}
puts "scan_stitch: $flop_total flops in $chain_count chains, scan_en reaches $enable_loads pins through $level levels"
