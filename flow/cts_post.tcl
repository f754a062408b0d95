# macro clock pins: each takes a buffer of its own beside it, on the net that feeds the leaf
# buffer, under its own clock net, that lies nearest. Hung on the leaf net itself, a macro's pin
# and the wire to it took that leaf's registers to 120 to 142 ps of slew at TT (run a1)
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hung 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance -1
  foreach leaf [clock_leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  set feed $best
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  $iterm connect $feed
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clkbuf_macro \
    -net_name clknet_macro
  incr hung
}
puts "cts: $hung macro clock pins each behind a buffer, beside their nearest leaf buffers"

# scan_clk and hclk to the test clock point, then the edits at the selects and the scan ports
source $::env(PROJECT_FLOW_DIR)/test_clock_routes.tcl
source $::env(PROJECT_FLOW_DIR)/clock_select_edits.tcl

# clock buffers, clock gates and the clock controllers in SLVT
set swapped 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(clkbuf|clkload|core_clock_control[./]|rx_clock_control[./]|register_clock_select[./])} $name]
      && ![regexp {^ICG} $master_name]} {
    continue
  }
  if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} fast_name]} {
    continue
  }
  set fast [$db findMaster $fast_name]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
    incr swapped
  }
}
puts "cts: $swapped clock cells in SLVT"

# leaf buffers beside their sinks: the tree builder left a few leaf buffers far from the registers
# they drive (in run a6 one with a single register 73.8 um away, whose clock pin read 61.0 ps of
# slew at TT against the 60 ps that a register clock pin may see; the sign-off read 64.3 ps at
# the same pin on a5). Each leaf buffer whose sinks' mean lies more than 20 um off goes to that
# mean; the detailed placement below legalizes it
set leaf_limit [expr {20 * $units}]
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        lassign [[$sink getInst] getLocation] x y
      }
      incr sinks
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$sinks == 0} {
    continue
  }
  set mean_x [expr {$sum_x / $sinks}]
  set mean_y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] x y
  if {abs($mean_x - $x) + abs($mean_y - $y) > $leaf_limit} {
    $inst setLocation $mean_x $mean_y
    incr leaves_moved
  }
}
puts "cts: $leaves_moved leaf buffers moved beside their sinks"

# port budgets count from the built tree's mean arrival, so the constraints are read again, on
# estimated wires, since each budget takes as reference the register nearest the mean arrival at
# the moment they are read
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_SDC_DIR)/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW_DIR)/timer_flop_delay.tcl
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
