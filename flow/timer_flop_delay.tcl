# The clock controllers' own timer flops into the span of their domain's registers.
#
# Each controller's timer flops (count, state, pulse_enable, the scan_en synchronizer) take the
# clock pin's net ahead of the output select, and the tree builder balances them some 35 ps
# ahead of the earliest register of the domain (run c6: 274 to 278 ps against 308.8 ps for
# core_clk). The domain's skew then counts from them. Buffers in front of their clock pins,
# added one at a time, bring their latest arrival to the earliest register's.

set timer_delay_cell BUFx4_ASAP7_75t_SL
set timer_delay_most 6
estimate_parasitics -placement

# latest arrival over a list of clock pins, in the timer's units
proc ::timer_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

foreach {controller clock} {core_clock_control core_clk rx_clock_control rx_clk} {
  set timer_pins {}
  set register_first 1e9
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set cell_object [get_cells -of_objects $pin]
    set cell [get_full_name $cell_object]
    if {[string match ICG* [get_property $cell_object ref_name]]} {
      continue
    }
    if {[string match "${controller}.*" $cell]} {
      if {![regexp {_clock_control\.(scan_enable|capture_gate|scan_gate)} $cell]} {
        lappend timer_pins $pin
      }
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $register_first} {
      set register_first $arrival
    }
  }
  if {[llength $timer_pins] == 0 || $register_first >= 1e9} {
    error "timer delay: no timer flops or no registers on $clock"
  }
  set before [::timer_latest $timer_pins]
  set added 0
  while {[::timer_latest $timer_pins] < $register_first && $added < $timer_delay_most} {
    insert_buffer -buffer_cell $timer_delay_cell -load_pins $timer_pins -load_pins_on_diff_nets \
      -buffer_name clkbuf_timer_${controller} -net_name clknet_timer_${controller}
    incr added
    estimate_parasitics -placement
  }
  puts [format "timer delay: %s, %d timer flops from %.1f to %.1f ps by %d buffers,\
    first register %.1f ps" $clock [llength $timer_pins] $before [::timer_latest $timer_pins] \
    $added $register_first]
}
