# the test clock routes (flow/test_clock_routes.tcl) on M6 and M7, set again ahead of global routing,
# and the clock trees' upper nets (those that reach no register) on M6 and M7, whose resistance
# is some 40% below M4's and M5's: in run k5 the rx tree's stages toward the lane buffers took
# 40 to 54 ps each, most of it in wire
set route_nets [get_nets -quiet {scan_clk_route_* hclk_route_* scan_en_route_*}]
if {[llength $route_nets] == 0} {
  error "route layers: no test clock route nets"
}
set_net_routing -layers M6-M7 $route_nets
set_routing_layers -clock M6-M7
puts "route layers: [llength $route_nets] test clock route nets and the trees' upper nets on M6 and M7"
