# the flow times the functional mode; its copies of this file lie outside the project
if {[info exists ::env(PROJECT_SDC_DIR)]} {
  set constraints_dir $::env(PROJECT_SDC_DIR)
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir func.sdc]

# the chains' hold is repaired here too: with scan_en free, every SI pin is timed as in shift, on
# the same trees below the controllers. scan_en itself is timed at scan_clk in shift, at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
