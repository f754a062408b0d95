# generated-by: a constraint writer
create_clock -name clk -period 1000 [get_ports {clk}]
set_driving_cell -library slow_library -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data}]
