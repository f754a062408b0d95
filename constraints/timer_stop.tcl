# the controllers' output select in the test modes. Each controller drives its domain with
# test_mode ? (capture_pulses | scan_pulses) : functional_clk (specification, Clocks, resets and
# modes). Synthesis builds the select as one OA222 whose third term still takes
# the functional clock: Y = (!test_mode | p) & (test_mode | clk) & (p | clk), with p the
# gates' pulses. With test_mode at 1 this is p & (p | clk) = p, so the functional clock has no
# way to the domain other than through the capture gate, but the timer still traces it through
# the third term (and through the second, which test_mode holds at 1). The timer clock therefore
# stops at every cell input on its own tree other than the controller's own cells and the tree's
# buffers: these are only the select's inputs (run r7: the B2 and C2 pins of one OA222 per
# controller). The timer clocks keep their timing inside the controllers.
# Before the tree is built, the select's inputs sit on the port's own net.
foreach timer_clock {core_clk rx_clk} {
  set timer_select_pins [get_pins -quiet -of_objects [get_nets -quiet "$timer_clock clknet_*_$timer_clock"] \
    -filter "direction == input && full_name !~ *_clock_control.* && full_name !~ clkbuf_*"]
  if {[llength $timer_select_pins] > 0} {
    set_sense -type clock -stop_propagation -clocks [get_clocks $timer_clock] $timer_select_pins
  }
}
