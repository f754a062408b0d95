# resistance per square from the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# extraction refuses a layout with shorts or opens; the final stage then keeps the global route's
# estimate, and sign-off extracts the layout itself
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report] && [regexp {violation type} [read [open $report]]]} {
  puts "final: the route left violations, so parasitics come from the global route estimate"
  unset ::env(RCX_RULES)
}
