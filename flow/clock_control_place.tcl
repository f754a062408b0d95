# Clock controllers under the clock pins, mid-north, as the plan places them, with their scan_en
# samplers and the register domain's select: together they form the test clock point.
#
# Left to the placer, the controllers follow the test pins to the west edge, and core_clk and
# rx_clk then run some 370 um from their pins to the controllers before the tree starts there,
# at one end of the strip.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::clock_control_pin_xy {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock controllers: no port $name"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    error "clock controllers: port $name is not placed"
  }
  return [list $x $y]
}

# an inclusive region: its members stay inside, other cells may join them
proc ::clock_control_region {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst $insts {
    $region addInst $inst
  }
  return [llength $insts]
}

# the controllers, and the cells between their gates and each domain's clock root net: the
# combinational cells reached from a gate's output before a net of more than four loads
proc ::clock_control_members {block} {
  set members {}
  set samplers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^register_clock_select[./]} $name]} {
      lappend members $inst
      continue
    }
    if {![regexp {^(core|rx)_clock_control[./]} $name]} {
      continue
    }
    if {[regexp {scan_enable} $name]} {
      lappend samplers $inst
    } else {
      lappend members $inst
    }
  }
  set pending {}
  foreach inst $members {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend pending [list $inst 0]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] inst depth
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [llength [$net getITerms]]
      if {$loads > 5 || $depth >= 3} {
        continue
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        set next_name [$next getName]
        if {[$load isOutputSignal] || [dict exists $seen $next_name] || [[$next getMaster] isSequential]} {
          continue
        }
        dict set seen $next_name 1
        if {[lsearch -exact $members $next] < 0} {
          lappend members $next
        }
        lappend pending [list $next [expr {$depth + 1}]]
      }
    }
  }
  return [list $members $samplers]
}

lassign [::clock_control_members $block] members samplers
if {[llength $samplers] != 2} {
  error "clock controllers: [llength $samplers] scan_en sampling flops, expected 2"
}

# 30 by 12 um under the clock pins, against the core's north edge
lassign [::clock_control_pin_xy $block core_clk] core_x core_y
lassign [::clock_control_pin_xy $block rx_clk] rx_x rx_y
set centre [expr {($core_x + $rx_x) / 2}]
set box [list [expr {$centre - 15 * $units}] [expr {[$core yMax] - 12 * $units}] \
  [expr {$centre + 15 * $units}] [$core yMax]]
set placed [::clock_control_region $block clock_controllers $box [concat $members $samplers]]
puts "clock controllers: $placed cells, samplers [lmap inst $samplers {$inst getName}] among them,\
  in [lmap v $box {expr {$v / double($units)}}] um"
