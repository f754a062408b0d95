# the test clock routes (flow/test_clock_routes.tcl) on M6 and M7, set again ahead of global routing,
# and the clock trees' upper nets (those that reach no register) on M6 and M7, whose resistance
# is some 40% below M4's and M5's: in run k5 the rx tree's stages toward the lane buffers took
# 40 to 54 ps each, most of it in wire
set route_nets [get_nets -quiet {scan_clk_route_* hclk_route_* scan_en_route_*}]
if {[llength $route_nets] == 0} {
  error "route layers: no test clock route nets"
}
set_net_routing -layers M6-M7 $route_nets
# scan_clk's route at twice the layers' spacing, for less coupling to its neighbours: in shift it
# clocks every register, and the spacing took some 20 ps off its delay at SS (runs/clock_structure.rst)
create_ndr -name test_clock_route -spacing {M6:M7 *2}
foreach net [get_nets -quiet scan_clk_route_*] {
  assign_ndr -ndr test_clock_route -net [get_full_name $net]
}
set_routing_layers -clock M6-M7
puts "route layers: [llength $route_nets] test clock route nets and the trees' upper nets on M6 and M7"

# nets that feed only buffers and clock gates go up as well: the router counts a net with a
# clock gate among its sinks as a leaf, and in runs a6 and a7 the same 350 um net from one BUFx24
# to 21 clock gates and 10 buffers read 112 and 178 ps of slew at TT on the low layers
set block [ord::get_db_block]
set gate_nets {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      incr sinks
    } else {
      incr other
    }
  }
  if {$driver ne "" && [string match clkbuf_* [$driver getName]] && $sinks > 0 && $other == 0
      && [regexp {ICG} [join [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]]} {
    lappend gate_nets [$net getName]
  }
}
if {[llength $gate_nets] > 0} {
  set_net_routing -layers M6-M7 [get_nets $gate_nets]
}
puts "route layers: [llength $gate_nets] clock nets into clock gates on M6 and M7"
