# Spare cell plan

namespace eval spare_plan {

  # every spare cell and tie net is named spare_COLUMN_ROW_..., after the
  # grid place of its island
  variable prefix spare_

  # cells of one island, by master without its threshold flavour
  variable island_cells {
    SDFHx1   2
    INVx1    6
    BUFx2    4
    NAND2x1  6
    NOR2x1   6
    AOI21x1  4
    OAI21x1  4
    AOI22x1  2
    OAI22x1  2
    AO21x1   2
    OA21x2   2
    XOR2x2   2
    XNOR2x2  2
  }

  # The tie-low cell drives every spare input of its island. The tie-high
  # cell is itself a spare, for an input that a correction must hold at 1.
  variable tie_low TIELOx1
  variable tie_high TIEHIx1

  # islands: columns and rows of the grid over the core
  variable grid_columns 9
  variable grid_rows 5

  # An island's centre keeps this far from every macro, so that the SRAM
  # pin edges keep their room for the input buffers
  variable macro_clearance_um 6.0

  # share of the standard-cell area, in percent, and the reach of an island
  variable area_share_min 1.0
  variable area_share_max 2.0
  variable reach_um 25.0
}

# Master name without threshold flavour, such as NAND2x1
proc spare_plan::kind {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name "" kind
  return $kind
}

# Grid place of a spare from its name, or {} for any other cell
proc spare_plan::island_of {inst_name} {
  variable prefix
  if {[regexp "^${prefix}(\\d+)_(\\d+)_" [string map {\\ ""} $inst_name] -> column row]} {
    return [list $column $row]
  }
  return {}
}

# Largest distance from a set of points to the nearest island outline, and
# the point where it is found: {distance x y}. Islands are {name x_lo y_lo
# x_hi y_hi}. A point nearer to some island than the worst found so far
# can't raise it, so the search for its nearest island stops there.
proc spare_plan::reach {points islands} {
  set worst 0.0
  set worst_at {0 0}
  set nearest [lindex $islands 0]
  foreach point $points {
    lassign $point x y
    if {[spare_plan::distance $x $y $nearest] <= $worst} {
      continue
    }
    set least {}
    foreach island $islands {
      set distance [spare_plan::distance $x $y $island]
      if {$least eq {} || $distance < $least} {
        set least $distance
        set nearest $island
      }
      if {$least <= $worst} {
        break
      }
    }
    if {$least > $worst} {
      set worst $least
      set worst_at $point
    }
  }
  return [list $worst {*}$worst_at]
}

proc spare_plan::distance {x y island} {
  lassign $island name x_lo y_lo x_hi y_hi
  set dx [expr {max($x_lo - $x, 0, $x - $x_hi)}]
  set dy [expr {max($y_lo - $y, 0, $y - $y_hi)}]
  return [expr {hypot($dx, $dy)}]
}
