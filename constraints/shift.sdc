# scan shift: every domain on scan_clk
set constraints_dir [file dirname [file normalize [info script]]]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# the controllers' own timers run on the functional pins, slowed to the tester's rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 300 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# mode pin: the controllers and the hclk select pass scan_clk
set_case_analysis 1 [get_ports test_mode]

# the fabric clock is not used in the test modes, where the hclk select passes scan_clk
set_case_analysis 0 [get_ports hclk]

# the controllers' own clock gates have no test bypass: their test enables are tied low
set_case_analysis 0 [get_pins {core_clock_control.*_gate.icg/SE rx_clock_control.*_gate.icg/SE}]

# scan_en is high through the shift, and it closes each controller's capture gate
# directly, so no functional edge reaches a domain while the chains shift
set_case_analysis 0 [get_pins {core_clock_control.capture_gate.icg/ENA rx_clock_control.capture_gate.icg/ENA}]
# the timer clocks stop at the gates that scan_en holds shut: the gate's latch hides the constant
# enable from the timer, which would otherwise launch from scan_clk and capture on core_clk or
# rx_clk at the same flops
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins core_clock_control.capture_gate.icg/GCLK]
set_sense -type clock -stop_propagation -clocks [get_clocks rx_clk] [get_pins rx_clock_control.capture_gate.icg/GCLK]

# scan_en is high through the shift, and every scan flop's SE follows it through buffers and
# inverter pairs, so each scan flop loads SI and never D. The functional paths into D carry
# nothing that is kept, and are not checked for hold here (they are in func and capture). Among
# them are the configuration words, whose crossings in func have no hold check, and which here,
# on the one shift clock, start on a tree some 300 ps shorter than the core and rx trees. The
# proof is the chain trace on the final netlist, which fails where an SE pin takes anything else.
# Paths from the held input ports keep their hold check.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

source [file join $constraints_dir variation.tcl]
source [file join $constraints_dir ports_shift.tcl]
