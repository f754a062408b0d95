# on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fake*]
