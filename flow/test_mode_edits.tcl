# Test-mode edits on the routed design, ahead of the test-mode timing rounds (trial).
#
# Scan ports: the scan ports are added by scan insertion after the flow has buffered the ports,
# so scan_en meets its samplers and each scan_in its chain's first flop with no buffer between,
# and four scan_out ports take their gate's output directly. Each gets one buffer.
#
# scan_en samplers: the controllers' falling-edge scan_en flops stand by the scan_en pin and are
# clocked there, some 700 ps before scan_clk's mean arrival at the registers, from which the
# 4 ns input budget of scan_en counts; the half period of scan_clk then leaves them about 80 ps
# short. A chain of buffers on their clock pins delays their clock. Their output goes to the scan
# gates' enables, which take it half a period later.
set block [ord::get_db_block]
set test_edit_buffer BUFx2_ASAP7_75t_R

proc only_buffers_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set buffered 0
foreach port [concat [get_ports scan_en] [get_ports scan_in*]] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  if {[only_buffers_load $net]} {
    continue
  }
  insert_buffer -buffer_cell $test_edit_buffer -net [get_nets [$net getName]] -buffer_name scan_port_buffer
  incr buffered
}
foreach port [get_ports scan_out*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set driven_by_buffer 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven_by_buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driven_by_buffer} {
    continue
  }
  if {$loads > 0} {
    error "test edits: [get_full_name $port] shares its net with $loads cell inputs"
  }
  insert_buffer -buffer_cell $test_edit_buffer -net [get_nets [$net getName]] -buffer_name scan_port_buffer
  incr buffered
}
puts "test edits: $buffered scan port buffers"

set test_sampler_delay_buffers 5
set delayed 0
foreach controller {core_clock_control rx_clock_control} {
  set pin [get_pins "$controller.scan_enable\$_DFF_N_/CLK"]
  for {set i 0} {$i < $test_sampler_delay_buffers} {incr i} {
    insert_buffer -buffer_cell $test_edit_buffer -load_pins $pin -buffer_name scan_en_sampler_delay
  }
  incr delayed
}
if {$delayed != 2} {
  error "test edits: $delayed scan_en samplers, expected 2"
}
puts "test edits: the clocks of $delayed scan_en samplers delayed by $test_sampler_delay_buffers buffers each"
detailed_placement
