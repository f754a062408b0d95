# clock trees: macro clock pins join the register trees after the tree is built, clock cells
# go to SLVT, and setup repair runs once the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree builder spends skew on timing unless bounded: 70 ps leaves 10 ps of the 80 ps target
# for routing. Its buffers are SLVT and strong, with no BUFx4 or BUFx8 leaf at 60 to 100 ps of
# slew, and the slew aim is the 60 ps that a register clock pin may see (runs/closure.rst).
export CTS_ARGS = -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -max_skew 70 -max_slew 60
export PROJECT_FLOW_DIR = $(FLOW_DIR)

# the test clock routes and the trees' upper nets on M6 and M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# routing
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_left.tcl

# the timing ECO on the routed design ahead of the fill cells is set with the tools (tools/)

# final report: M8 and M9 carry the bump straps, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
