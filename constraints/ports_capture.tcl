# drivers and loads at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# mac lanes and time, rx_clk
set lanes [get_ports {mac_time* mac0_* mac1_* mac2_* mac3_*}]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 560 $lanes
set_input_delay {*}$outside -min 0 $lanes

# record stream, core_clk
set stream [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_axis_tdest*}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 470 $stream
set_output_delay {*}$outside -min 0 $stream
set_input_delay {*}$outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# register port, on scan_clk through the hclk test select
set requests [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set responses [get_ports {hrdata* hreadyout hresp}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2200 $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max 2200 $responses
set_output_delay {*}$outside -min 0 $responses

# scan outputs: chains 0 to 3 in the core domain, 4 to 6 in rx, 7 in hclk
set chain_clocks {core_clk core_clk core_clk core_clk rx_clk rx_clk rx_clk scan_clk}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [get_ports "scan_out\[$chain\]"]
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  set_output_delay {*}$outside -max 470 $port
  set_output_delay {*}$outside -min 0 $port
}

# resets are asynchronous pins, each sampled by its own reset synchronizer
set resets [get_ports {core_rst_n rx_rst_n hresetn}]
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
