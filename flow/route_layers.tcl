# scan_clk's own route (flow/scan_clk_route.tcl) on M6 and M7, set again ahead of global routing
set route_nets [get_nets -quiet scan_clk_route_*]
if {[llength $route_nets] == 0} {
  error "route layers: no scan_clk route nets"
}
set_net_routing -layers M6-M7 $route_nets
puts "route layers: [llength $route_nets] scan_clk route nets on M6 and M7"
