source [file join [file dirname [info script]] geometry.tcl]

proc bus {name width {first 0}} {
  set names {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend names "${name}\[$bit\]"
  }
  return $names
}

proc span {x0 x1} {
  format "%.3f-%.3f" $x0 $x1
}

# lanes 0 to 3 west to east along the north edge
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lane_region $lane] x0 x1
  set names [concat mac${lane}_valid mac${lane}_first [bus mac${lane}_data 128] [bus mac${lane}_side 64]]
  set_io_pin_constraint -region top:[span [expr {$x0 + 2}] [expr {$x1 - 2}]] -pin_names $names -group -order
}

# clocks and time mid-north, above the clock controllers
set middle [expr {($cluster_x0 + $cluster_x1) / 2}]
set_io_pin_constraint -region top:[span [expr {$middle - 1}] [expr {$middle + 1}]] -pin_names {rx_clk core_clk} -group -order
set_io_pin_constraint -region top:[span [expr {$middle - 40}] [expr {$middle - 4}]] -pin_names [bus mac_time 48] -group -order

# stream slot j under channel j, stream control between channels 1 and 2
for {set slot 0} {$slot < 4} {incr slot} {
  set centre [channel_centre $slot]
  set names [concat [bus m_axis_tdata 128 [expr {128 * $slot}]] [bus m_axis_tkeep 16 [expr {16 * $slot}]]]
  set_io_pin_constraint -region bottom:[span [expr {$centre - 20}] [expr {$centre + 20}]] -pin_names $names -group -order
}
set_io_pin_constraint -region bottom:[span [expr {$middle - 2}] [expr {$middle + 2}]] \
  -pin_names [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tdest 5]] -group -order

# register port, test and resets on the west edge
set ahb [concat hclk hresetn hsel hwrite hready hreadyout hresp [bus htrans 2] [bus hsize 3] [bus hburst 3] [bus hprot 4] \
  [bus haddr 12] [bus hwdata 32] [bus hrdata 32]]
set test [concat scan_clk test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set_io_pin_constraint -region left:[span [expr {$core_y0 + 20}] [expr {$core_y1 - 2}]] -pin_names $ahb -group -order
set_io_pin_constraint -region left:[span [expr {$core_y0 + 1}] [expr {$core_y0 + 18}]] \
  -pin_names [concat core_rst_n rx_rst_n $test] -group -order
