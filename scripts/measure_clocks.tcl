set design $::env(MEASURE_DESIGN)
set mode $::env(MEASURE_MODE)
set report_file $::env(MEASURE_REPORT)
file delete -force $report_file

# libraries and design
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
if {[string match *.odb $design]} {
  read_db $design
} elseif {[string match *.def $design]} {
  foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  error "no database or DEF: $design"
}
set block [ord::get_db_block]

# constraints, with every clock propagated through its tree
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# the tree's own delays: without the on-chip variation derates, which would add 5% to every
# insertion figure and widen the skew between early and late paths that no target counts
unset_timing_derate

# parasitics
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  set parasitics "spef $::env(MEASURE_SPEF)"
} else {
  source $::env(MEASURE_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $report_file.partial w]
puts $report "mode $mode"
puts $report "design $design"
puts $report "parasitics $parasitics, derates off"

# clock edges
set edges {}
with_output_to_variable properties {report_clock_properties}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} {
    continue
  }
  set waveform {}
  foreach line [split $properties \n] {
    if {[lindex $line 0] eq $name && [string is double -strict [lindex $line 1]]} {
      set waveform [lrange $line 1 3]
    }
  }
  if {[llength $waveform] != 3} {
    error "no waveform of $name in report_clock_properties"
  }
  lassign $waveform period rise fall
  dict set edges $name ^ $rise
  dict set edges $name v $fall
  puts $report "clock $name $period $rise $fall [get_full_name [get_property $clock sources]]"
}

# sinks: register and macro clock pins, leaving out the clock gates and other cells that drive a clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list register $pin]
}
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr blocks
  set cell [get_cells [$inst getName]]
  set found 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      dict set sinks [get_full_name $pin] [list macro $pin]
      incr found
    }
  }
  if {!$found} {
    error "macro [$inst getName] has no clock pin"
  }
}
puts $report "macros $blocks"
set skipped 0
dict for {name sink} $sinks {
  set cell [get_property [lindex $sink 1] instance]
  set drives_clock [get_property $cell is_clock_gate]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    dict unset sinks $name
    incr skipped
  }
}
puts $report "left_out $skipped"

# edges that trigger each register, from the clock's sense at its pin
set triggers {}
dict for {name edge} $edges {
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    dict lappend triggers [get_full_name $pin] "$name ^"
  }
  foreach pin [all_registers -fall_clock $name -edge_triggered -clock_pins] {
    dict lappend triggers [get_full_name $pin] "$name v"
  }
}

# arrival at each sink of each clock edge that triggers it, early and late, less the edge's time;
# macros are triggered by the rising edge at their pin
set unclocked 0
dict for {name sink} $sinks {
  lassign $sink kind pin
  with_output_to_variable arrivals {report_arrival -digits 3 $pin}
  set found 0
  foreach line [split $arrivals \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      error "unreadable arrival at $name: $line"
    }
    if {$kind eq "macro"} {
      if {$rise_late eq "---"} {
        continue
      }
      set early $rise_early
      set late $rise_late
    } else {
      if {![dict exists $triggers $name] || "$clock $edge" ni [dict get $triggers $name]} {
        continue
      }
      set early {}
      set late {}
      foreach {one_early one_late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {$one_late ne "---"} {
          lappend early $one_early
          lappend late $one_late
        }
      }
      if {$late eq ""} {
        continue
      }
      set early [tcl::mathfunc::min {*}$early]
      set late [tcl::mathfunc::max {*}$late]
    }
    set time [dict get $edges $clock $edge]
    puts $report "sink $clock $kind [format %.3f [expr {$early - $time}]] [format %.3f [expr {$late - $time}]] $name"
    incr found
  }
  if {!$found} {
    puts $report "unclocked $kind $name"
    incr unclocked
  }
}

# the timing engine's own skew, between registers joined by a path
puts $report "skew_report"
with_output_to_variable skew_text {report_clock_skew -digits 3}
puts $report $skew_text
puts $report "skew_report_end"
puts $report "end"
close $report
file rename -force $report_file.partial $report_file
