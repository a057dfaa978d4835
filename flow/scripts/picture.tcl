# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Where LAYOUT_ONLY names a pattern, draw only the macros and the cells that
# match it, so that small groups such as the spare islands show
if {[info exists ::env(LAYOUT_ONLY)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(LAYOUT_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Draw cells, macros and pins without the power grid, large enough that
# every cell shows
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
puts "picture: $::env(LAYOUT_PNG)"
