# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Where LAYOUT_ONLY names patterns, draw only the macros and the cells that
# match one of them, so that small groups such as the spare islands show
if {[info exists ::env(LAYOUT_ONLY)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set keep 0
    foreach pattern $::env(LAYOUT_ONLY) {
      if {[string match $pattern $name]} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
    }
  }
}

# Draw cells, macros and pins without the power grid, and without wires
# where only some cells are drawn, large enough that every cell shows
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(LAYOUT_ONLY)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width 2400 {*}$options $::env(LAYOUT_PNG)
puts "picture: $::env(LAYOUT_PNG)"
