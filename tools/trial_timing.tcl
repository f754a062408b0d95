# Own timing of a trial database in one mode at one corner, on extracted wires (TRIAL_DB,
# TRIAL_MODE, TRIAL_CORNER). The first run of a database extracts and writes TRIAL_SPEF, which
# the later runs read. laypnr reads the database, whose format the open tools' older readers
# refuse. Not a sign-off: one corner a session, the kit's extraction rules, no sign-off derates
# beyond those of the constraints.
set corner $::env(TRIAL_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [glob $lib_dir/*_${corner}_*.lib* $lib_dir/fake*.lib] {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(TRIAL_DB)
if {[file exists $::env(TRIAL_SPEF)]} {
  read_spef $::env(TRIAL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TRIAL_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(TRIAL_MODE).sdc
set_propagated_clock [all_clocks]
puts "trial timing: $::env(TRIAL_MODE) at $corner"
report_wns
report_tns
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators
