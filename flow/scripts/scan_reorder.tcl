# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves and most scan links
# missed hold by the skew between them. Each chain keeps its flops, scan
# ports and synchronizer group, and visits its flops leaf by leaf, so that
# only the links between two leaves still see the tree's skew.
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

# find the clock leaf of a flop by the cell that drives its clock pin
proc reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_reorder: [$inst getName] has no driven clock"
  }
  set box [[$driver getInst] getBBox]
  return [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# order each chain's leaves up its west half and down its east half
set chain 0
set links_before 0
set links_after 0
foreach members $chain_members sync $sync_units head $chain_heads tail $chain_tails {
  array unset leaf_flops
  array unset leaf_place
  set previous_leaf ""
  foreach inst $members {
    set leaf [reorder_leaf $inst]
    if {$previous_leaf ne "" && [lindex $leaf 0] ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf [lindex $leaf 0]
    if {$inst in [lrange $sync 1 end]} {
      continue
    }
    set box [$inst getBBox]
    lappend leaf_flops([lindex $leaf 0]) [list $inst [$box yMin] [$box xMin]]
    set leaf_place([lindex $leaf 0]) [lrange $leaf 1 2]
  }
  set leaves [lsort -integer -index 1 [lmap name [array names leaf_place] {list $name {*}$leaf_place($name)}]]
  set half [expr {[llength $leaves] / 2}]
  set up [lsort -integer -index 2 [lrange $leaves 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $leaves $half end]]
  set order {}
  foreach leaf $up {
    foreach flop [lsort -integer -index 1 $leaf_flops([lindex $leaf 0])] {
      lappend order [lindex $flop 0]
    }
  }
  foreach leaf $down {
    foreach flop [lsort -integer -decreasing -index 1 $leaf_flops([lindex $leaf 0])] {
      lappend order [lindex $flop 0]
    }
  }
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
    if {[lindex [reorder_leaf $previous] 0] ne [lindex [reorder_leaf $inst] 0]} {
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
puts "scan_reorder: $chain chains follow their clock leaves, links between two leaves $links_before before and $links_after after"
