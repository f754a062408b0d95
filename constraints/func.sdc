# functional mode: core, rx and register clocks from their pins
set constraints_dir [file dirname [file normalize [info script]]]

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 1241 [get_ports rx_clk]
set_clock_uncertainty -setup 37.3 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# mode pins: the controllers pass the functional clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan inputs carry no data in functional mode, and the test clock is not connected
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_clk]

# the controllers' own clock gates have no test bypass: their test enables are tied low
set_case_analysis 0 [get_pins {core_clock_control.*_gate.icg/SE rx_clock_control.*_gate.icg/SE}]

source [file join $constraints_dir variation.tcl]
source [file join $constraints_dir ports_func.tcl]
set crossing_clocks {core_clk rx_clk hclk}
source [file join $constraints_dir crossings.tcl]
