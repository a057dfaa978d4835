# Bad netlists for the scan shift check

set kind $::env(DAMAGE_KIND)
set position $::env(DAMAGE_POSITION)

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_verilog $::env(DAMAGE_IN)
link_design jaluit_sre
set block [ord::get_db_block]

# Walk a chain from its scan input, through buffers and inverters, to the
# flop at a position
proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set found ""
    set loads [$net getITerms]
    while {$found eq "" && [llength $loads] > 0} {
      set iterm [lindex $loads 0]
      set loads [lrange $loads 1 end]
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set found $inst
      } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[[$output getNet] getITerms]
          }
        }
      }
    }
    if {$found eq ""} {
      error "damage: chain $chain has no flop at position [expr {$count + 1}]"
    }
    if {[incr count] == $position} {
      return $found
    }
    set net [[$found findITerm QN] getNet]
  }
}

proc name_of {inst} {
  return [string map {\\ ""} [$inst getName]]
}

switch $kind {
  cut {
    set flop [chain_flop $block 5 $position]
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block scan_cut_open]
    puts "damage: chain 5 cut at flop $position ([name_of $flop]), whose SI now has no driver"
  }
  swap {
    set first [chain_flop $block 3 $position]
    set second [chain_flop $block 9 $position]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "damage: the links into flop $position of chains 3 and 9 swapped ([name_of $first], [name_of $second])"
  }
  enable {
    set flop [chain_flop $block 12 $position]
    set master [[$flop getMaster] getName]
    regexp {_ASAP7_75t_\w+$} $master flavour
    set tie [odb::dbInst_create $block [[$block getDb] findMaster TIELOx1$flavour] scan_enable_tie]
    set net [odb::dbNet_create $block scan_enable_low]
    [$tie findITerm L] connect $net
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $net
    puts "damage: chain 12 keeps its links, but the scan enable of flop $position ([name_of $flop]) is tied low"
  }
  default {
    error "damage: unknown kind $kind"
  }
}

write_verilog $::env(DAMAGE_OUT)
