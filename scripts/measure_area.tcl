set design $::env(MEASURE_DESIGN)
set report_file $::env(MEASURE_REPORT)
file delete -force $report_file

# design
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
if {$block eq "NULL" || $block eq ""} {
  error "no block in $design"
}
set units [$block getDbUnitsPerMicron]

# outline
set report [open $report_file.partial w]
puts $report "design [$block getName] $design"
set die [$block getDieArea]
puts $report "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
set core [$block getCoreArea]
puts $report "core [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]"

# instances by master
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
dict for {master count} $counts {
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  puts $report "master [$master getName] [$master getType] $count $width $height"
}
puts $report "instances [llength [$block getInsts]]"
puts $report "end"
close $report
file rename -force $report_file.partial $report_file
