# gatesyn script; words: PART OUT_DIR THREADS RTL_FILES...
# part core: the functional logic, whose clocks are its ports, so enables become clock gates
# part top: the clock controllers around the core, which stays a black box
# part units: the core with its units kept apart, for their cell counts only
set part [lindex $argv 0]
set out_dir [lindex $argv 1]
set threads [lindex $argv 2]
set sources [lrange $argv 3 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, RVT and LVT; SLVT is left to layout repair and the clock trees
set libraries {}
foreach vt {R L} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend libraries $kit/asap7sc7p5t_[subst $group]
  }
}

# macros last: their files are in ns, and the first file sets the units
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
  lappend libraries $kit/$macro.lib
}
read_liberty $libraries

# DFFHQx4 has no scan twin; the rest as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx2_ASAP7_75t_R
set_thread_count $threads

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# clock gates for enables of 8 bits or more; the test enable is tied off here and
# joined to scan_en when the chains are stitched
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8

if {$part eq "units"} {
  set_keep_hierarchy lane_front lane_buffer order_stage lane_writer queue_state bank_array flush_gather \
    ahb_regs config_mirror config_table_crossing event_bank event_snapshot status_sync reset_sync
}
if {$part in {core units}} {
  read_rtl -top surigao_core -ignore_assertions {*}$sources
} else {
  read_rtl -top surigao_rss -blackbox surigao_core -ignore_assertions {*}$sources
}
read_sdc -read_dir /opt/signoff -read_dir $::env(PROJECT_ROOT)/constraints $::env(PROJECT_ROOT)/constraints/flow.sdc

synthesize -effort medium -stages $out_dir/stages_$part
write_netlist $out_dir/$part.v
report_cell_usage > $out_dir/cells_$part.txt
report_results > $out_dir/results_$part.txt
