# drivers and loads at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports, and the tester's 4 ns on scan_en and the chains
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports are held by the tester, timed at the shift clock
set held_inputs [get_ports {mac_time* mac0_* mac1_* mac2_* mac3_* m_axis_tready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$outside -max 560 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set held_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_axis_tdest* hrdata* hreadyout hresp}]
set_output_delay {*}$outside -max 470 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs

# resets are asynchronous pins, each sampled by its own reset synchronizer
set resets [get_ports {core_rst_n rx_rst_n hresetn}]
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
