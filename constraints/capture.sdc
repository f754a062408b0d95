# at-speed capture: two functional pulses in each fast domain, hclk logic on scan_clk
set constraints_dir [file dirname [file normalize [info script]]]

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 1241 [get_ports rx_clk]
set_clock_uncertainty -setup 37.3 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# scan_clk, which clocks the hclk domain through its test select
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode pins: test clocks selected, scan off, so the controllers pass their pulses
set_case_analysis 1 [get_ports test_mode]

# the fabric clock is not used in the test modes, where the hclk select passes scan_clk
set_case_analysis 0 [get_ports hclk]

# the controllers' own clock gates have no test bypass: their test enables are tied low
set_case_analysis 0 [get_pins {core_clock_control.*_gate.icg/SE rx_clock_control.*_gate.icg/SE}]
set_case_analysis 0 [get_ports scan_en]

# scan inputs carry no data while the chains capture
set_case_analysis 0 [get_ports scan_in*]

source [file join $constraints_dir variation.tcl]
source [file join $constraints_dir ports_capture.tcl]
set crossing_clocks {core_clk rx_clk scan_clk}
source [file join $constraints_dir crossings.tcl]
