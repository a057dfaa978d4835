# Bit-slice slot plan

namespace eval slot_plan {

  # lane registers, and the interpolator registers that feed that lane
  variable lane_rules {
    {interpolator {^u_interpolator\.g_column\[(\d+)\]\.(.+)$}}
    {lane {^u_match_array\.g_lane\[(\d+)\]\.u_lane\.(.+)$}}
  }

  # interpolator registers shared by every lane
  variable shared_rule {^u_interpolator\.(.+)$}

  # every register under these names must match a rule
  variable scope {^(u_interpolator\.|u_match_array\.g_lane\[)}

  # register names as written in the RTL, with optional bit indices
  variable register_name {^([A-Za-z]\w*(\[\d+\])*\.)*[A-Za-z]\w*(\[\d+\])*$}

  # flip-flop masters of the kit
  variable flop_masters {^(SDFH|DFFHQN|DFFLQN|DFFHQ|ASYNC_DFFH)}

  # Columns and the logic between their registers fill the region at this
  # density as synthesized. The clock tree, buffering and repair grow the
  # region's cells by about a third, and at 60% the register columns
  # reached 75 to 80% after the tree and overflowed M2.
  variable column_density 0.45
  variable macro_keepout_um 2.0

  # A stack of flops uses at most this share of the rows it spans, so that
  # the placer finds room for lane logic beside and between them.
  variable stack_fill 0.9

  # A stack holds a flop in every second row at most. Flops in adjacent rows
  # at one x block M2 across the stack, and single stacks of 355 registers
  # overflowed global routing along their whole height.
  variable stack_row_step 2
}

# Map a netlist register name to its slot column, or say why it has none.
# Returns {} outside the scope, {column rank register} inside it, and
# {error reason} for a register that matches no rule.
proc slot_plan::column_of {inst_name} {
  variable lane_rules
  variable shared_rule
  variable scope
  variable register_name
  set name [string map {\\ "" / .} $inst_name]
  if {![regexp $scope $name]} {
    return {}
  }
  regsub {\$.*$} $name "" name
  regsub {_reg((\[\d+\])*)$} $name {\1} name
  foreach rule $lane_rules {
    lassign $rule rank pattern
    if {[regexp $pattern $name -> lane register]} {
      if {![regexp $register_name $register]} {
        return [list error "$inst_name: '$register' is no RTL register name"]
      }
      return [list lane$lane $rank $name]
    }
  }
  if {[regexp $shared_rule $name -> register] && ![string match g_column* $register]} {
    if {![regexp $register_name $register]} {
      return [list error "$inst_name: '$register' is no RTL register name"]
    }
    return [list shared shared $name]
  }
  return [list error "$inst_name: matches no slot rule"]
}

# Collect a block's registers by slot rule: {column rank register inst} for
# each, and the reasons of those that no rule covers
proc slot_plan::registers {block} {
  variable flop_masters
  set found {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![regexp $flop_masters [[$inst getMaster] getName]]} {
      continue
    }
    set slot [column_of [$inst getName]]
    if {$slot eq ""} {
      continue
    }
    if {[lindex $slot 0] eq "error"} {
      lappend errors [lindex $slot 1]
    } else {
      lappend found [list {*}$slot $inst]
    }
  }
  return [list $found $errors]
}
