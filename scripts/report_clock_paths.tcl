# Clock paths of a register group

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

# Time the built tree at the given corner and parasitics
set ::clock_tree_built 1
set ::sdc_corner $::env(REPORT_CORNER)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Derate cells and nets by 5% both ways, as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report the worst setup and hold path between the group's registers with
# both clock paths in full
set from [get_cells $::env(REPORT_FROM)]
set to [get_cells $::env(REPORT_TO)]
puts "report_clock_paths: [llength $from] launch and [llength $to] capture registers"
if {![llength $from] || ![llength $to]} {
  error "report_clock_paths: no register matches $::env(REPORT_FROM) or $::env(REPORT_TO)"
}
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1
report_checks -from $from -to $to -path_delay min -format full_clock_expanded -digits 1
