# scan flops: each DFFHQN becomes the SDFH of the same drive and flavour, with its
# enable on scan_en; the clock controllers' own registers stay plain. The SDFH has two
# more pins, so the cell is made anew under the old name rather than swapped.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    continue
  }
  if {[string match *clock_control* [$inst getName]] || [string match *clock_select* [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  foreach pin {CLK D QN} {
    set nets($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect $nets($pin)
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# clock gates pass their clock whenever scan_en is high
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[string match *clock_control* [$inst getName]] || [string match *clock_select* [$inst getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan: $swapped flops swapped, $kept controller flops kept, $gates clock gates on scan_en"

global_connect
