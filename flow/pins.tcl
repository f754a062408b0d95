source [file join [file dirname [info script]] geometry.tcl]

# anchors of the pin plan's spans
set anchors [dict create middle [expr {($cluster_x0 + $cluster_x1) / 2}] core.south $core_y0 core.north $core_y1]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lane_region $lane] x0 x1
  dict set anchors lane$lane.west $x0
  dict set anchors lane$lane.east $x1
}
for {set slot 0} {$slot < 4} {incr slot} {
  dict set anchors channel$slot [channel_centre $slot]
}

proc plan_position {anchors term} {
  if {![regexp {^([a-z]+[0-9]*(?:\.[a-z]+)?)([+-][0-9.]+)?$} $term -> anchor offset] || ![dict exists $anchors $anchor]} {
    error "pin plan: no anchor in $term"
  }
  if {$offset eq ""} {
    return [dict get $anchors $anchor]
  }
  expr {[dict get $anchors $anchor] + $offset}
}

# one group a line, placed in the plan's order
set edges {north top south bottom west left east right}
set plan [open [file join [file dirname [info script]] pin_plan.txt]]
while {[gets $plan line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  lassign $words edge from to
  set names {}
  foreach word [lrange $words 3 end] {
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "${bus}\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  set region [format "%s:%.3f-%.3f" [dict get $edges $edge] [plan_position $anchors $from] [plan_position $anchors $to]]
  set_io_pin_constraint -region $region -pin_names $names -group -order
}
close $plan
