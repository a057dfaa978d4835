# Routed layout extraction

# Read the routed layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's via resistance, which the technology LEF
# lacks. The platform's RC file states it in kilohm, the unit of the
# libraries, and the database takes ohms.
set handle [open $::env(EXTRACT_RC)]
set text [read $handle]
close $handle
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
if {![llength $cuts]} {
  error "extract: no via resistance in $::env(EXTRACT_RC)"
}
foreach {line layer kilohm} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
}
puts "extract: [expr {[llength $cuts] / 3}] cut layers given their via resistance"

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
