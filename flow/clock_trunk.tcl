# Trunks of the two fast clocks, ahead of the tree builder. Each controller's output drives one
# root buffer beside it, two branch buffers at the quarter points of the strip's width and four
# tap buffers at the eighth points, all at mid-height on M6 and M7; every sink of the domain goes
# to the tap of its quarter, and the tree builder builds below the taps only. Left to itself, the
# builder wandered (run a3: eleven levels from the rx root to a lane buffer 173 um east, by way of
# 307 um of buffer steps in x).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set width [expr {([$core xMax] - [$core xMin]) / double($units)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set trunk_cell BUFx24_ASAP7_75t_SL
set ::clock_tap_nets {}

foreach {select domain} {core_clock_control.output_select.select core_clk
                         rx_clock_control.output_select.select rx_clk} {
  set select_inst [$block findInst $select]
  set root [[$select_inst findITerm Y] getNet]
  lassign [$select_inst getLocation] select_x select_y

  # sinks by quarter
  array unset quarter
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set index [expr {int(($x / double($units) - $core_x0) / ($width / 4.0))}]
    set index [expr {min(3, max(0, $index))}]
    lappend quarter($index) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set taps {}
  for {set index 0} {$index < 4} {incr index} {
    if {![info exists quarter($index)]} {
      error "clock trunk: $domain has no sinks in quarter $index"
    }
    set x [expr {$core_x0 + $width * (2 * $index + 1) / 8.0}]
    set tap [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $quarter($index)] \
      -location [list $x $middle_y] -buffer_name ${domain}_tap_$index -net_name ${domain}_tap_$index]
    lappend taps [get_full_name $tap]
    lappend ::clock_tap_nets [get_full_name [get_nets -of_objects [get_pins "[get_full_name $tap]/Y"]]]
  }

  set branches {}
  foreach {side first second} {0 0 1 1 2 3} {
    set x [expr {$core_x0 + $width * (2 * $side + 1) / 4.0}]
    set branch [insert_buffer -buffer_cell $trunk_cell \
      -load_pins [get_pins [list "[lindex $taps $first]/A" "[lindex $taps $second]/A"]] \
      -location [list $x $middle_y] -buffer_name ${domain}_branch_$side -net_name ${domain}_branch_$side]
    lappend branches [get_full_name $branch]
  }

  set trunk_root [insert_buffer -buffer_cell $trunk_cell \
    -load_pins [get_pins [list "[lindex $branches 0]/A" "[lindex $branches 1]/A"]] \
    -location [list [expr {$select_x / double($units)}] [expr {$select_y / double($units) - 6.0}]] \
    -buffer_name ${domain}_trunk -net_name ${domain}_trunk]

  set trunk_nets {}
  foreach inst [concat [list [get_full_name $trunk_root]] $branches] {
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins "$inst/Y"]]]
  }
  foreach inst [concat [list [get_full_name $trunk_root]] $branches $taps] {
    set_dont_touch [get_cells $inst]
  }
  set_dont_touch [get_nets $trunk_nets]
  set_net_routing -layers M6-M7 [get_nets $trunk_nets]
  puts "clock trunk: $domain, taps with [lmap index {0 1 2 3} {llength $quarter($index)}] sinks"
}

# the tree builder builds on the tap nets, the register domain's root and every gated net
# behind them, and leaves the trunks as they stand
set gated {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && ![regexp {_clock_control[./]} [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
set register_root [[[$block findInst register_clock_select.select] findITerm Y] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $::clock_tap_nets [list [$register_root getName]] $gated]}"
puts "clock trunk: trees on [llength $::clock_tap_nets] tap nets, the register domain's root and\
  [llength $gated] gated nets"
