# Timing ECO on the routed design, ahead of the fill cells.
#
# laypnr's repair_routed_timing (a command of its own, not OpenROAD's) extracts the routed
# wires, repairs setup, hold, slew and capacitance on them, routes the changed nets again,
# extracts once more, and keeps a round only where it gains. The placement and route stages
# judged their repairs on estimated wires, which left three core paths a few ps short and the
# scan enable tree over the slew limit once extracted.
# Extraction refuses shorts and opens, so the ECO needs a clean route; without one it is not
# run, and says so.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $report]} {
  set violations [regexp -all {violation type} [read [open $report]]]
}
if {$violations > 0 || ![design_is_routed]} {
  puts "eco: not run: the route left $violations violations, which extraction refuses"
  return
}

set_propagated_clock [all_clocks]

# margins in ps over the flow's own extraction, which sign-off's may read a little worse
set eco_setup_margin 10
set eco_hold_margin 5
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 64 -verbose 1]
puts "eco: done with margins of $eco_setup_margin ps (setup) and $eco_hold_margin ps (hold)"
