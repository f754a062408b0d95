# the flow times the functional mode; its copies of this file lie outside the project
if {[info exists ::env(PROJECT_SDC_DIR)]} {
  set constraints_dir $::env(PROJECT_SDC_DIR)
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir func.sdc]
