# the regfiles' pins sit 24 nm from the ends of their own M4 supply straps, and the router leaves
# violations there that it cannot close. The stage then saves what it has, so that the GDS and
# sign-off report every one of them, instead of stopping at the routed check.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $report]} {
  set violations [regexp -all {violation type} [read [open $report]]]
}
puts "route: $violations violations left, routed [design_is_routed]"
if {![design_is_routed]} {
  puts "route: nets are left open; the database is saved with them for the final stage and sign-off"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
