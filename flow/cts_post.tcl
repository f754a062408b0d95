# macro clock pins: each joins the leaf net, under its own clock net, whose driver lies nearest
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
  $iterm connect $best
  incr hung
}
puts "cts: $hung macro clock pins hung on register leaf nets"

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

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(PROJECT_SDC_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_FLOW_DIR)/timer_flop_delay.tcl
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
