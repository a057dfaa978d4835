# Scan chain order by clock tree

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves and most scan links
# missed hold by the skew between them. Each chain keeps its flops, scan
# ports and synchronizer group, and visits its flops leaf by leaf. The next
# leaf is chosen by distance and by how high in the tree its clock path
# parts from the last one, because a link across two clock gates sees the
# derated delay of both gated branches and needs hold buffers.
set reorder_block [ord::get_db_block]
set reorder_chains 16

# follow a net through buffers and inverters to the scan inputs that it feeds
proc reorder_scan_loads {net} {
  set found {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
        lappend buffers $inst
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $found $buffers]
}

# find the clock leaf of a flop by the net on its clock pin
proc reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[$net getFirstOutput] eq "NULL"} {
    error "scan_reorder: [$inst getName] has no driven clock"
  }
  return [$net getName]
}

# list the clock cells from the root down to a net
proc reorder_branch {net} {
  upvar #0 reorder_branches reorder_branches
  set name [$net getName]
  if {[info exists reorder_branches($name)]} {
    return $reorder_branches($name)
  }
  set driver [$net getFirstOutput]
  set branch {}
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell getFirstInput]
    }
    set branch [concat [reorder_branch [$input getNet]] [list [$cell getName]]]
  }
  set reorder_branches($name) $branch
  return $branch
}

# Each chain grows from both ends, so that its first and last flops stay
# next to the scan ports. A step adds to one end the leaf that costs least
# from the flop there: the distance in microns, 5 for every clock cell that
# the two clock paths do not share, and 4 for every picosecond by which the
# capturing leaf is clocked after the launching one. A flop whose output
# has less than 30 ps of setup slack pays five times the distance, because
# the link loads a critical path. The two ends meet in one link.
set ::reorder_level_cost 5.0
set ::reorder_skew_cost 4.0
set ::reorder_critical_slack 30.0
set ::reorder_critical_cost 5.0

proc reorder_unshared {first second} {
  set shared 0
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    incr shared
  }
  return [expr {[llength $first] + [llength $second] - 2 * $shared}]
}

proc reorder_nearest {flops x y} {
  set best ""
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc reorder_chain_leaves {flops head_x head_y tail_x tail_y} {
  set dbu $::reorder_dbu
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [lindex $flop 5] $flop
  }
  set leaf_clock {}
  foreach {leaf members} $leaves {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    dict set leaf_clock $leaf [list [expr {$sum / [llength $members]}] [lindex $members 0 0]]
  }
  set ends [dict create \
    head [dict create x $head_x y $head_y arrival "" branch "" order {} weight 1.0] \
    tail [dict create x $tail_x y $tail_y arrival "" branch "" order {} weight 1.0]]
  while {[dict size $leaves]} {
    set best ""
    foreach side {head tail} {
      set x [dict get $ends $side x]
      set y [dict get $ends $side y]
      set arrival [dict get $ends $side arrival]
      set branch [dict get $ends $side branch]
      set weight [dict get $ends $side weight]
      dict for {leaf clock} $leaf_clock {
        lassign $clock leaf_arrival leaf_branch
        set flop [reorder_nearest [dict get $leaves $leaf] $x $y]
        set distance [expr {double(abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)) / $dbu}]
        if {$side eq "tail"} {
          set weight [lindex $flop 6]
        }
        set cost [expr {$distance * $weight}]
        if {$arrival ne ""} {
          set later [expr {$side eq "head" ? $leaf_arrival - $arrival : $arrival - $leaf_arrival}]
          set cost [expr {$cost + $::reorder_level_cost * [reorder_unshared $branch $leaf_branch] \
            + $::reorder_skew_cost * max(0.0, $later)}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_side $side
          set best_cost $cost
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    set x [dict get $ends $best_side x]
    set y [dict get $ends $best_side y]
    set part {}
    while {[llength $members]} {
      set flop [reorder_nearest $members $x $y]
      set members [lsearch -all -inline -not -exact $members $flop]
      lappend part [lindex $flop 2]
      lassign [lrange $flop 3 4] x y
      dict set ends $best_side weight [lindex $flop 6]
    }
    lassign [dict get $leaf_clock $best] arrival branch
    dict unset leaf_clock $best
    dict set ends $best_side x $x
    dict set ends $best_side y $y
    dict set ends $best_side arrival $arrival
    dict set ends $best_side branch $branch
    dict set ends $best_side order [concat [dict get $ends $best_side order] $part]
  }
  return [concat [dict get $ends head order] [lreverse [dict get $ends tail order]]]
}

# Where a critical flop leaves its leaf, or starts a link of more than
# 10 um inside it, the flop of that run with the most slack is moved to
# the run's end, so that the long link starts there.
set ::reorder_long_link 10.0

proc reorder_guard_exits {order flops} {
  set long [expr {$::reorder_long_link * $::reorder_dbu}]
  set info {}
  foreach flop $flops {
    dict set info [lindex $flop 2] $flop
  }
  set count [llength $order]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $order $index]
    set leaf [lindex [dict get $info $inst] 5]
    set next [lindex $order [expr {$index + 1}]]
    if {$next ne "" && [lindex [dict get $info $next] 5] eq $leaf} {
      lassign [lrange [dict get $info $inst] 3 4] x y
      lassign [lrange [dict get $info $next] 3 4] next_x next_y
      if {abs($next_x - $x) + abs($next_y - $y) <= $long} {
        continue
      }
    }
    if {[lindex [dict get $info $inst] 6] > 1.0} {
      lassign [lrange [dict get $info $inst] 3 4] x y
      set best ""
      set best_slack [lindex [dict get $info $inst] 7]
      for {set other $start} {$other < $index} {incr other} {
        set flop [dict get $info [lindex $order $other]]
        set distance [expr {abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)}]
        set slack [expr {min([lindex $flop 7], $::reorder_critical_slack)}]
        if {$slack > $best_slack || ($best ne "" && $slack == $best_slack && $distance < $best_distance)} {
          set best $other
          set best_slack $slack
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        set moved [lindex $order $best]
        set order [linsert [lreplace $order $best $best] $index $moved]
      }
    }
    set start [expr {$index + 1}]
  }
  return $order
}

# time the built tree for clock arrivals and output slacks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
array unset reorder_arrival
foreach pin [all_registers -clock_pins] {
  set reorder_arrival([string map {\\ ""} [get_full_name $pin]]) [get_property $pin arrival_max_rise]
}
array unset reorder_slack
foreach pin [get_pins -hierarchical */QN] {
  set reorder_slack([string map {\\ ""} [get_full_name $pin]]) [get_property $pin slack_max]
}
array unset ::reorder_branches
set ::reorder_dbu [$reorder_block getDefUnits]

# walk each chain from its scan_in port
set link_buffers {}
set chain_members {}
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $reorder_chains} {incr chain} {
  set port [$reorder_block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set members {}
  set head ""
  while {1} {
    lassign [reorder_scan_loads $net] loads buffers
    if {[llength $members]} {
      lappend link_buffers {*}$buffers
    }
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan_reorder: chain $chain forks after [llength $members] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {$head eq ""} {
      set head [[lindex $loads 0] getNet]
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $members]} {
    error "scan_reorder: scan_in\[$chain\] reaches no flop"
  }

  # find the pin that carries the last flop towards scan_out
  set port [$reorder_block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: no net on scan_out\[$chain\]"
  }
  set tail $port
  set tail_net [$port getNet]
  while {$tail_net ne $net} {
    set driver [$tail_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB\d|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      error "scan_reorder: scan_out\[$chain\] is not driven from the last flop of chain $chain"
    }
    set tail [[$driver getInst] getFirstInput]
    set tail_net [$tail getNet]
  }
  lappend chain_members $members
  lappend chain_heads $head
  lappend chain_tails $tail
}

# keep the synchronizer's stages as one unit in their order
set sync_units {}
foreach members $chain_members {
  set sync {}
  foreach inst $members {
    if {[string match u_reset_sync* [string map {\\ "" / .} [$inst getName]]]} {
      lappend sync $inst
    }
  }
  lappend sync_units $sync
}

# order each chain down the clock tree
set chain 0
set links_before 0
set links_after 0
foreach members $chain_members sync $sync_units head $chain_heads tail $chain_tails {
  set previous_leaf ""
  set flops {}
  foreach inst $members {
    set leaf [reorder_leaf $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
    if {$inst in [lrange $sync 1 end]} {
      continue
    }
    set clock_pin "[string map {\\ ""} [$inst getName]]/CLK"
    if {![info exists reorder_arrival($clock_pin)]} {
      error "scan_reorder: no clock arrival at $clock_pin"
    }
    set output_pin "[string map {\\ ""} [$inst getName]]/QN"
    set slack $::reorder_critical_slack
    if {[info exists reorder_slack($output_pin)]} {
      set slack [expr {min($slack, $reorder_slack($output_pin))}]
    }
    set weight [expr {$slack < $::reorder_critical_slack ? $::reorder_critical_cost : 1.0}]
    lassign [$inst getLocation] x y
    lappend flops [list [reorder_branch [[$inst findITerm CLK] getNet]] $reorder_arrival($clock_pin) $inst $x $y $leaf $weight $slack]
  }
  lassign [[[$head getFirstOutput] getInst] getLocation] head_x head_y
  if {[string match *dbBTerm* $tail]} {
    set box [$tail getBBox]
    set tail_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tail_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [[$tail getInst] getLocation] tail_x tail_y
  }
  set order [reorder_guard_exits [reorder_chain_leaves $flops $head_x $head_y $tail_x $tail_y] $flops]
  if {[llength $sync]} {
    set index [lsearch -exact $order [lindex $sync 0]]
    set order [lreplace $order $index $index {*}$sync]
  }
  if {[llength $order] != [llength $members]} {
    error "scan_reorder: chain $chain has [llength $members] flops, and its new order [llength $order]"
  }

  # relink the chain from the head net to scan_out
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  [[lindex $order 0] findITerm SI] connect $head
  set previous [lindex $order 0]
  set position 0
  foreach inst [lrange $order 1 end] {
    set qn [$previous findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $reorder_block scan_link_${chain}_[incr position]]
      $qn connect $net
    }
    [$inst findITerm SI] connect $net
    if {[reorder_leaf $previous] ne [reorder_leaf $inst]} {
      incr links_after
    }
    set previous $inst
  }
  $tail disconnect
  $tail connect [[$previous findITerm QN] getNet]
  incr chain
}

# drop link buffers and inverters that now drive nothing
foreach inst [lreverse $link_buffers] {
  set output [[$inst getFirstOutput] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    continue
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
}
puts "scan_reorder: $chain chains follow their clock tree, links between two leaves $links_before before and $links_after after"
