# Routes of scan_clk, hclk and scan_en from their west-edge pins to the test clock point beside the clock
# controllers, where the controllers' scan gates, the register domain's select and the scan_en
# samplers take scan_clk, and where that select takes hclk. Every domain then meets scan_clk at
# the same point in shift and capture.
#
# Each route is a chain of SLVT clock buffers at fixed points, some 80 to 100 um of wire apart,
# on M6 and M7 and kept from later repair. Neither net has a tree of its own: scan_clk is no
# clock in the functional constraints, so placement buffered it as data (run r7: four BUFx3 in
# RVT, 292 ps of slew, 404 ps to the scan gates), and hclk reaches only the select.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::test_route_cell BUFx12f_ASAP7_75t_SL

# the loads of a port's net behind any buffers that repair put there, which are removed
proc ::test_route_loads {port} {
  set block [ord::get_db_block]
  set buffers {}
  set loads {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers [get_cells $buffers]
  }
  return $loads
}

# a chain from the far end back: the first point drives the loads, each later one the point before
proc ::test_route_chain {name points loads} {
  set driven $loads
  set chain {}
  set index 0
  foreach point $points {
    set inst [insert_buffer -buffer_cell $::test_route_cell -load_pins [get_pins $driven] -location $point \
      -buffer_name ${name}_route_$index -net_name ${name}_route_$index]
    lappend chain $inst
    set driven [list "[get_full_name $inst]/A"]
    incr index
  }
  set nets {}
  foreach inst $chain {
    set_dont_touch $inst
    lappend nets [get_full_name [get_nets -of_objects [get_pins "[get_full_name $inst]/Y"]]]
  }
  set_dont_touch [get_nets $nets]
  set_net_routing -layers M6-M7 [get_nets $nets]
  return $nets
}

# the test clock point, 6 um west of the register domain's select
set select [$block findInst register_clock_select.select]
if {$select eq "NULL"} {
  error "test clock routes: no register_clock_select.select"
}
lassign [$select getLocation] select_x select_y
set point_x [expr {$select_x / double($units) - 6.0}]
set point_y [expr {$select_y / double($units)}]

# scan_clk loads: the two scan gates, the select, and the two samplers behind a buffer of their own
set samplers {}
set others {}
foreach pin [::test_route_loads scan_clk] {
  if {[regexp {_clock_control[./]scan_enable} $pin]} {
    lappend samplers $pin
  } else {
    lappend others $pin
  }
}
if {[llength $samplers] != 2 || [llength $others] != 3} {
  error "test clock routes: scan_clk has [llength $samplers] samplers and [llength $others] other loads, expected 2 and 3"
}
set sampler_buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $samplers] \
  -location [list $point_x [expr {$point_y - 4.0}]] -buffer_name clkbuf_scan_en_samplers \
  -net_name clknet_scan_en_samplers]
lappend others "[get_full_name $sampler_buffer]/A"

# scan_clk's last point stands beside the pin, so that the port drives a few um of wire and no more
lassign [[$block findBTerm scan_clk] getFirstPinLocation] placed pin_x pin_y
if {!$placed} {
  error "test clock routes: scan_clk is not placed"
}
set pin_point [list [expr {$pin_x / double($units) + 3.0}] [expr {$pin_y / double($units)}]]

# points clear of the macros: banks at 204 to 419 um in x below 85 um, regfiles below 72 um, the
# lookup table above 116 um at 182 to 198 um
set scan_nets [::test_route_chain scan_clk [list [list $point_x $point_y] {255.0 112.0} {180.0 106.0} \
  {120.0 80.0} {60.0 45.0} $pin_point] $others]
set_dont_touch $sampler_buffer

# the samplers' scan_en by a route of its own beside scan_clk's: the scan flops' enable tree
# reached them 1.77 ns after the pin (run a1), past the falling edge of scan_clk that samples it
set scan_en_net [[$block findBTerm scan_en] getNet]
set sampler_data {}
foreach inst [$block getInsts] {
  if {[regexp {^(core|rx)_clock_control[./]scan_enable} [$inst getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $scan_en_net
    lappend sampler_data "[$inst getName]/D"
  }
}
set scan_en_nets [::test_route_chain scan_en [list [list $point_x [expr {$point_y - 6.0}]] {255.0 110.0} \
  {180.0 104.0} {120.0 78.0} {60.0 43.0}] $sampler_data]

# hclk's only load is the select
set hclk_loads [::test_route_loads hclk]
if {[llength $hclk_loads] != 1} {
  error "test clock routes: hclk has [llength $hclk_loads] loads, expected the select alone"
}
set hclk_nets [::test_route_chain hclk [list [list $point_x [expr {$point_y - 2.0}]] {240.0 112.0} \
  {160.0 108.0} {80.0 104.0}] $hclk_loads]

puts "test clock routes: test clock point at [format {%.1f %.1f} $point_x $point_y] um;\
  scan_clk on [llength $scan_nets] nets, samplers behind [get_full_name $sampler_buffer];\
  hclk on [llength $hclk_nets] nets; scan_en to the samplers on [llength $scan_en_nets] nets"
