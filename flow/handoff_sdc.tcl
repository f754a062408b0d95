# arguments in the environment: HANDOFF_ODB, HANDOFF_WORK, HANDOFF_MODE, HANDOFF_SPEF,
# HANDOFF_LIBS_SS, HANDOFF_LIBS_FF, PROJECT_ROOT
set mode $::env(HANDOFF_MODE)

# both corners, so that each port budget counts from a register near the mean clock arrival at SS
# and at FF
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_WORK)/surigao_rss_$mode.sdc
