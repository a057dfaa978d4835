# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_east - $core_west}]

# Pin channel: about five hold buffers for each SRAM input, with rows wide
# enough to carry taps after the halos are cut away.
set channel 17.28

proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && $name eq $path} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro flush with the north edge and return its box in microns.
# Macros go on the 48 nm M4 track grid of their pins, rounded down so that
# they stay inside the core.
proc put_macro {inst x orient {abutting 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_west [expr {double([$core xMin]) / $dbu}]
  set core_east [expr {double([$core xMax]) / $dbu}]
  set core_north [expr {double([$core yMax]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {floor(($core_north - $height) / 0.048) * 0.048}]
  # Shift the macro by less than an M3 pitch so that an M3 track crosses the
  # half of its pins away from the macro. The register files' M4 supply rails
  # begin 24 nm from their pins, and a via dropped nearer to them breaks the
  # end-of-line rules, which detailed routing cannot mend there.
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getBBox]
      break
    }
  }
  set origin [expr {round($x * $dbu)}]
  if {$orient eq "R0"} {
    set pin_lo [expr {$origin + [$pin xMin]}]
    set pin_hi [expr {$origin + [$pin xMax]}]
    set window [list $pin_lo [expr {($pin_lo + $pin_hi) / 2 + 6}]]
  } else {
    set pin_lo [expr {$origin + [$master getWidth] - [$pin xMax]}]
    set pin_hi [expr {$origin + [$master getWidth] - [$pin xMin]}]
    set window [list [expr {($pin_lo + $pin_hi) / 2 - 6}] $pin_hi]
  }
  # Move east, away from the macro placed before, unless that leaves the core
  set target [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
  set east ""
  set west ""
  foreach track [[$block findTrackGrid [[$block getTech] findLayer M3]] getGridX] {
    if {$track >= [lindex $window 0] && $track <= [lindex $window 1]} {
      set east 0
      set west 0
      break
    }
    set offset [expr {$track - $target}]
    if {$offset > 0 && ($east eq "" || $offset < $east)} {
      set east $offset
    }
    if {$offset < 0 && ($west eq "" || $offset > $west)} {
      set west $offset
    }
  }
  set shift $east
  if {$origin + [$master getWidth] + $east > [$core xMax]} {
    set shift $west
  }
  if {$abutting} {
    set shift 0
  }
  if {$shift != 0} {
    set x [expr {double($origin + $shift) / $dbu}]
    puts [format "macros: %s moved %+.3f um to bring an M3 track onto its pins" [$inst getName] [expr {double($shift) / $dbu}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  puts [format "macros: %-40s %-3s x %.3f to %.3f, y %.3f to %.3f" [$inst getName] $orient {*}[lmap i {0 2 1 3} {lindex $edges $i}]]
  lassign $edges west south east north
  if {$west < $core_west - 1e-6 || $east > $core_east + 1e-6 || $north > $core_north + 1e-6} {
    utl::error FLW 921 "[$inst getName] reaches outside the core"
  }
  return $edges
}

# Find the macros
for {set bank 0} {$bank < 4} {incr bank} {
  set banks($bank) [find_macro fakeram_256x128 "u_line_buffer.g_bank\[$bank\].u_ram.u_macro"]
}
set vector [find_macro fakeram_256x64 u_match_array.u_vector_ram.u_macro]
set estimate [find_macro fakeregfile_128x64 u_refiner.u_estimate_ram.u_macro]
set residual [find_macro fakeregfile_128x64 u_refiner.u_residual_ram.u_macro]

# Place the line-buffer banks from the west edge as two mirrored pairs. The
# SRAM pins lie on the west edge in R0, so MY turns them east, and each pair
# faces a shared channel. Banks 1 and 2 stand back to back, so bank 2 keeps
# its place against bank 1, because a gap of a few nanometres between two
# macros breaks the M4 spacing rule.
set x $core_west
foreach {first second} {0 1 2 3} {
  set west_box [put_macro $banks($first) $x MY [expr {$x > $core_west}]]
  set east_box [put_macro $banks($second) [expr {[lindex $west_box 2] + $channel}] R0]
  set x [lindex $east_box 2]
}

# Place the match vector SRAM east of the lane columns, pins facing them
put_macro $vector [expr {$core_west + 0.62 * $core_width}] R0

# Place the refiner register files in the north-east corner, the residual
# file flush with the east edge. Both stand in R0, because in MY the estimate
# file's pins left end-of-line faults at the macro edge that the router
# could not mend, where the residual file in R0 routed clean.
set residual_width [expr {double([[$residual getMaster] getWidth]) / $dbu}]
set estimate_width [expr {double([[$estimate getMaster] getWidth]) / $dbu}]
set residual_x [expr {$core_east - $residual_width}]
put_macro $estimate [expr {$residual_x - $channel - $estimate_width}] R0
put_macro $residual $residual_x R0
