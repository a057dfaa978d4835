# Detailed route check

# Stop on any violation that the router leaves, so that no layout with a
# short or a spacing fault reaches extraction
set violations [detailed_route_num_drvs]
puts "detail_routed: $violations violations left by detailed routing"
if {$violations > 0} {
  error "detail_routed: detailed routing left $violations violations (see $::env(REPORTS_DIR)/5_route_drc.rpt)"
}
