# clock trees: macro clock pins join the register trees after the tree is built, clock cells
# go to SLVT, and setup repair runs once the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree builder spends skew on timing unless bounded: 70 ps leaves 10 ps of the 80 ps target
# for routing. It builds in SLVT.
export CTS_ARGS = -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" -max_skew 70

# the clock trial (make clock-trial, a variant that the layout built by make does not take):
# scan_clk's own route on M6 and M7 (scan_clk_route.tcl), the edits at the controllers' output
# selects and the scan ports (clock_select_edits.tcl), a tree of stronger buffers, with no
# BUFx4 or BUFx8 leaf at 60 to 100 ps of slew and a slew aim of 80 ps at the registers, which
# takes the core_clk tree from 13 to 11 levels, and the controllers' timer flops delayed into
# their domain's span (timer_flop_delay.tcl) (runs/closure.rst)
export PROJECT_FLOW_DIR = $(FLOW_DIR)
ifeq ($(CLOCK_TRIAL),1)
export CLOCK_TRIAL
export CTS_ARGS = -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -max_skew 70 -max_slew 80
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
endif

# routing
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_left.tcl

# the timing ECO on the routed design ahead of the fill cells is set with the tools (tools/)

# final report: M8 and M9 carry the bump straps, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
