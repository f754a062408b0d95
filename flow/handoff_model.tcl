# arguments in the environment: HANDOFF_ODB, HANDOFF_WORK, HANDOFF_CORNER, HANDOFF_LIBS_SS and
# HANDOFF_LIBS_FF, HANDOFF_SDC, PLATFORM_DIR

# this corner's libraries alone: with both corners loaded, the FF model took the SS minimum periods
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# parasitics: the kit has one set of extraction rules, which serves every corner
set spef $::env(HANDOFF_WORK)/surigao_rss_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# functional constraints from a copy without set_driving_cell, so that no input driver enters the
# model's arcs, since the chip puts its own drivers there
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff model: $corner"
report_wns
report_wns -min
write_timing_model -library_name surigao_rss_$corner -cell_name surigao_rss $::env(HANDOFF_WORK)/surigao_rss_$corner.lib
