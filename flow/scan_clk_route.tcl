# scan_clk's own route from its west-edge pin to the clock controllers (the plan's dedicated
# route, here on M6 and M7). The functional constraints have no scan_clk, so placement's repair
# buffers its net as data: in run r7 four BUFx3 cells in RVT, with slews up to 292 ps, brought
# it to the controllers' scan gates 404 ps after the pin. Here those buffers go, and a chain of
# SLVT clock buffers at fixed points along the way takes their place, on M6 and M7 and kept from
# later repair. The scan_en samplers stay on the port's own net, and the hclk domain's test
# select taps the chain where it passes.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_clk] getNet]

# the buffers that repair put on the net, and the loads behind them
proc ::scan_clk_walk {net buffers_var loads_var} {
  upvar 1 $buffers_var buffers $loads_var loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          ::scan_clk_walk [$output getNet] buffers loads
        }
      }
    } else {
      lappend loads $iterm
    }
  }
}
set buffers {}
set loads {}
::scan_clk_walk $port_net buffers loads
if {[llength $buffers] > 0} {
  remove_buffers [get_cells $buffers]
}

# loads by kind: the samplers (on the port's net), the controllers' scan gates, the hclk select
set samplers {}
set gates {}
set select {}
set select_inst NULL
foreach iterm $loads {
  set name [[$iterm getInst] getName]
  set pin "$name/[[$iterm getMTerm] getName]"
  if {[regexp {_clock_control[./]scan_enable} $name]} {
    lappend samplers $pin
  } elseif {[regexp {_clock_control[./]scan_gate} $name]} {
    lappend gates $pin
  } else {
    lappend select $pin
    set select_inst [$iterm getInst]
  }
}
if {[llength $samplers] != 2 || [llength $gates] != 2 || [llength $select] == 0} {
  error "scan_clk route: [llength $samplers] samplers, [llength $gates] scan gates and\
    [llength $select] other loads, expected 2, 2 and at least 1"
}

# the select's place, where the chain drops its loads
lassign [$select_inst getLocation] select_x select_y
set select_x [expr {$select_x / double($units)}]
set select_y [expr {$select_y / double($units)}]

# points on the way, in um, each some 80 to 100 um of Manhattan wire from the last, clear of the
# macros (banks 204 to 419 um in x below 85 um, regfiles below 72 um, the lookup table above
# 116 um at 182 to 198 um); the buffers go in from the far end back, each before the loads left
set cell BUFx12f_ASAP7_75t_SL
set points [list {255.0 112.0} {180.0 106.0} [list $select_x [expr {$select_y - 8.0}]] {60.0 45.0}]
set chain {}
set driven $gates
set index 0
foreach point $points {
  if {$index == 2} {
    # from the select's point back, the chain drives the select too
    set driven [concat $driven $select]
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $driven] -location $point \
    -buffer_name scan_clk_route_$index -net_name scan_clk_route_$index]
  lappend chain $inst
  set driven [list "[get_full_name $inst]/A"]
  incr index
}

# kept as built: no later repair resizes, moves away or rebuffers them
set route_nets {}
foreach inst $chain {
  set_dont_touch $inst
  foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend route_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $route_nets]
set_net_routing -layers M6-M7 [get_nets $route_nets]
puts "scan_clk route: [llength $buffers] repair buffers removed, [llength $chain] $cell\
  on nets $route_nets"
