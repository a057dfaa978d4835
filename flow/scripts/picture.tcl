# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins without the power grid, large enough that
# every cell shows
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
puts "picture: $::env(LAYOUT_PNG)"
