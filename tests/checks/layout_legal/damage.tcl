# Damaged layouts for the legality check

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_db $::env(LEGAL_DB)
set block [ord::get_db_block]

# Join supplies as the placement stage does before its check
global_connect

# Cut one cell's power pin from its net
if {$::env(LEGAL_DAMAGE) eq "cut_supply"} {
  set inst [lindex [$block getInsts] 5000]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
    }
  }
}

# Move the second macro onto the first
if {$::env(LEGAL_DAMAGE) eq "overlap_macro"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set first [[lindex $macros 0] getBBox]
  [lindex $macros 1] setPlacementStatus PLACED
  [lindex $macros 1] setLocation [$first xMin] [$first yMin]
}

source flow/scripts/layout_legal.tcl
