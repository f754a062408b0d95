# Edits at the clock selects and at the scan ports, after the tree is built.
#
# The selects' test_mode inputs: the port's net spans the three selects and the scan gates. In run
# r7 one inverter drove the select pins of all three domains, 170 um apart, and the far pins saw
# 335.6 ps of slew against the 320 ps limit. Any select pin whose driver stands more than 100 um
# away gets a buffer halfway.
#
# Scan ports: scan insertion adds them after the flow has buffered the ports, so scan_en and each
# scan_in meet logic with no buffer between, and scan_out ports take their gate's output
# directly. Each gets one buffer, kept from later repair, which in run a3 took five of them
# away again.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set selects {}
foreach name {core_clock_control.output_select.select rx_clock_control.output_select.select
              register_clock_select.select core_clock_control.output_select.mode_inverter
              rx_clock_control.output_select.mode_inverter register_clock_select.mode_inverter} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "select edits: no $name"
  }
  lappend selects $inst
}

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
puts "select edits: $far_buffered select nets buffered halfway"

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
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name scan_port_buffer]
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
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name scan_port_buffer]
    incr port_buffers
  }
}
puts "select edits: $port_buffers scan port buffers"

# test_mode's distribution: every buffer and inverter from the port to the selects, but the
# selects' own inverters beside them, is sized to x4 at least and kept. test_mode is a constant in
# every mode, so timing repair leaves its slew alone: in run a5 an INVx1 drove the 200 um to the
# far select buffer at 358.7 ps against the 320 ps limit
set db [ord::get_db]
set pending [list [[$block findBTerm test_mode] getNet]]
set seen [dict create]
set sized 0
set kept 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size flavour]
        || [regexp {^(core_clock_control|rx_clock_control|register_clock_select)[./]} [$inst getName]]} {
      continue
    }
    if {$size < 4} {
      $inst swapMaster [$db findMaster ${kind}x4_ASAP7_75t_$flavour]
      incr sized
    }
    $inst setDoNotTouch 1
    incr kept
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "select edits: test_mode tree of $kept buffers and inverters, $sized of them sized to x4"
