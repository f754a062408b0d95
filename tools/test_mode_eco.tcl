# One timing round of the routed design under one mode's constraints (TEST_ECO_SDC).
#
# The flow's stages repair the functional constraints only. This round reads the routed
# database and runs laypnr's repair_routed_timing, which extracts the routed wires, repairs
# setup, hold, slew and capacitance, routes the changed nets again and keeps a round only where
# it gains. Each round is a session of its own, since a second SDC read on top of the first
# would keep the first one's case analysis.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TEST_ECO_IN)
# the routed wires are extracted before the constraints are read, since each port budget takes
# as reference the register nearest the mean clock arrival at the moment they are read, and
# sign-off chooses it on extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(TEST_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
repair_routed_timing -setup_margin 0 -hold_margin $::env(TEST_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64 -verbose 1]
check_wiring
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/$::env(TEST_ECO_OUT)
puts "test eco: $::env(TEST_ECO_IN) to $::env(TEST_ECO_OUT) under [file tail $::env(TEST_ECO_SDC)]"
