# clock trees: macro clock pins join the register trees after the tree is built, clock cells
# go to SLVT, and setup repair runs once the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree builder spends skew on timing unless bounded: 70 ps leaves 10 ps of the 80 ps target
# for routing. It builds in SLVT.
export CTS_ARGS = -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" -max_skew 70

# routing
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_left.tcl

# the timing ECO on the routed design ahead of the fill cells is set with the tools (tools/)

# final report: M8 and M9 carry the bump straps, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
