# Bad layouts for the check tests

set kind $::env(DAMAGE_KIND)
set db [odb::dbDatabase_create]
foreach lef $::env(CHECK_LEFS) {
  odb::read_lef $db $lef
}
set block [[odb::read_def [$db getTech] $::env(DAMAGE_IN)] getBlock]

proc plain {name} {
  return [string map {\\ "" / .} $name]
}

# move a pin: to the north edge, or into another pin's place
proc move_pin {bterm x_lo y_lo x_hi y_hi} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_lo $y_lo $x_hi $y_hi
  $bpin setPlacementStatus $status
}

proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $kind {
  pin_north {
    set bterm [$block findBTerm in_valid]
    lassign [pin_box $bterm] x_lo y_lo x_hi y_hi
    set top [[$block getDieArea] yMax]
    move_pin $bterm $x_lo [expr {$top - ($y_hi - $y_lo)}] $x_hi $top
    puts "damage: in_valid moved to the north edge"
  }
  pin_swap {
    set first [$block findBTerm "in_data\[0\]"]
    set second [$block findBTerm "in_data\[1\]"]
    set first_box [pin_box $first]
    move_pin $first {*}[pin_box $second]
    move_pin $second {*}$first_box
    puts "damage: in_data\[0\] and in_data\[1\] swapped"
  }
  macro_flip {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        puts "damage: [plain [$inst getName]] mirrored upside down"
        break
      }
    }
  }
  chain_cut {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"
          && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
      }
    }
    set inst [lindex [lsort -dictionary $flops] [expr {[llength $flops] / 2}]]
    [$inst findITerm SI] disconnect
    puts "damage: SI of [plain [$inst getName]] disconnected"
  }
  lvt_all -
  slvt {
    set count 0
    set total 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      incr total
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
        continue
      }
      set flavour [expr {$kind eq "slvt" && $total % 3 == 0 ? "SL" : "L"}]
      set master [$db findMaster ${stem}$flavour]
      if {$master ne "NULL" && $master ne [$inst getMaster]} {
        $inst swapMaster $master
      }
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr count
      }
    }
    puts "damage: $count of $total cells SLVT"
  }
  gated_port {
    set gate_net ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_net [[$inst findITerm GCLK] getNet]
        break
      }
    }
    set port [$block findBTerm "out_data\[0\]"]
    set driver ""
    set net [$port getNet]
    while {$driver eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst getFirstInput] getNet]
          } else {
            set driver $inst
          }
        }
      }
    }
    [$driver findITerm CLK] disconnect
    [$driver findITerm CLK] connect $gate_net
    puts "damage: [plain [$driver getName]] clocked from [$gate_net getName]"
  }
  slot_move {
    foreach inst [$block getInsts] {
      if {[string match *g_lane* [plain [$inst getName]]] && [$inst isFixed] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 108}] $y
        puts "damage: [plain [$inst getName]] moved two sites east"
        break
      }
    }
  }
  island_removed {
    set islands {}
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> island]} {
        lappend islands $island
      }
    }
    set islands [lsort -dictionary -unique $islands]
    set island [lindex $islands [expr {[llength $islands] / 2}]]
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match ${island}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    set net [$block findNet ${island}_low]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    puts "damage: island $island removed, $removed cells of [llength $islands] islands"
  }
  spare_driving {
    set inverter ""
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_\d+_\d+)_INVx} [$inst getName] -> island]} {
        set inverter $inst
        break
      }
    }
    set gate [$block findInst ${island}_NAND2x1_0]
    set net [odb::dbNet_create $block ${island}_patch]
    [$inverter findITerm Y] connect $net
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $net
    puts "damage: [$inverter getName] drives input A of [$gate getName]"
  }
  default {
    error "damage: no damage named $kind"
  }
}

odb::write_def $block $::env(DAMAGE_OUT)
