# Edits at the clock controllers' output selects and at the scan ports, after the tree is built.
#
# Select gates in SLVT: each controller's capture and scan gates feed an OR2 and the output
# select (one OA222) ahead of the domain's tree; in run r7 the OR2 stayed in RVT (27.5 ps of the
# 137 ps from the core_clk pin to the tree's root).
#
# The selects' test_mode input: one inverter near the hclk select drives the selects of all three
# domains, 170 um apart, and the two far A1 pins saw 335.6 ps of slew in run r7 against the
# 320 ps limit (sign-off, electrical). A buffer halfway takes the far pins.
#
# Scan ports: scan insertion adds them after the flow has buffered the ports, so scan_en meets
# its samplers and each scan_in its chain's first flop with no buffer between (sign-off,
# port_buffers), and scan_out ports take their gate's output directly. Each gets one buffer.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

# the combinational cells from a gate's output up to the first clock buffer
proc ::select_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|DFF|SDF|ICG)} $master] || [regexp {^clkbuf} [$inst getName]]} {
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set cells [concat $cells [::select_cells [$output getNet]]]
      }
    }
  }
  return [lsort -unique $cells]
}

set selects {}
foreach gate {core_clock_control.capture_gate.icg core_clock_control.scan_gate.icg
              rx_clock_control.capture_gate.icg rx_clock_control.scan_gate.icg} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "select edits: no $gate"
  }
  set selects [concat $selects [::select_cells [[$inst findITerm GCLK] getNet]]]
}
set selects [lsort -unique $selects]
set swapped 0
foreach inst $selects {
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} fast_name]} {
    $inst swapMaster [$db findMaster $fast_name]
    incr swapped
  }
}
if {[llength $selects] != 4} {
  error "select edits: [llength $selects] cells behind the controllers' gates, expected 4\
    (two OR2, two OA222)"
}
puts "select edits: $swapped of [llength $selects] select cells to SLVT"

# the selects' pins on a net whose driver stands more than 100 um away
set far_buffered 0
foreach inst $selects {
  lassign [$inst getLocation] sx sy
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {(abs($dx - $sx) + abs($dy - $sy)) / double($units)}]
      if {$distance > 100.0} {
        lappend far_pins([$net getName]) "[$inst getName]/[[$iterm getMTerm] getName]"
        set far_mid([$net getName]) [list [expr {($dx + $sx) / 2.0 / $units}] \
          [expr {($dy + $sy) / 2.0 / $units}]]
      }
    }
  }
}
foreach net_name [array names far_pins] {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
    -load_pins [get_pins $far_pins($net_name)] -location $far_mid($net_name) \
    -buffer_name select_far_buffer -net_name select_far_net]
  set_dont_touch $buffer
  puts "select edits: [llength $far_pins($net_name)] pins of $net_name behind a buffer\
    at $far_mid($net_name)"
  incr far_buffered
}
if {$far_buffered == 0} {
  error "select edits: no select pin far from its driver"
}

# scan ports
proc ::only_buffers_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set port_buffers 0
foreach name {scan_en scan_in*} {
  foreach bterm [$block getBTerms] {
    if {![string match $name [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {[::only_buffers_load $net]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name scan_port_buffer
    incr port_buffers
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driven_by_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven_by_buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
    } elseif {[$iterm isInputSignal]} {
      error "select edits: [$bterm getName] shares its net with a cell input"
    }
  }
  if {!$driven_by_buffer} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name scan_port_buffer
    incr port_buffers
  }
}
puts "select edits: $port_buffers scan port buffers"
