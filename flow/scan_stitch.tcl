# scan chains stitched by location: chains 0 to 3 in the core domain, 4 to 6 in rx, 7 in hclk
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set domains {core {0 1 2 3} rx {4 5 6} hclk {7}}

# a flop's domain is found by following its clock up through clock gates and buffers to
# the controller's output gate, one of whose inputs is the domain's clock pin
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] && ![string match *clock_* [$cell getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach port [[$iterm getNet] getBTerms] {
            set name [$port getName]
            if {$name in {core_clk rx_clk hclk}} {
              return [dict get {core_clk core rx_clk rx hclk hclk} $name]
            }
          }
        }
      }
      return [$cell getName]
    }
  }
}

proc synchronizer_first_stage {inst} {
  regexp {(sync|stages)\.stage\\?\[0\\?\]} [$inst getName]
}

# flops by domain
foreach {domain chains} $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![info exists flops($domain)]} {
    error "scan flop [$inst getName] is clocked from $domain, outside the three domains"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# each domain is cut by height into two bands per chain; a chain runs from the west edge
# east through its first band and back west through its second, in 10 um columns walked
# up and down in turn, so both of its ports are on the west edge
set column_width 10.0
proc walk {members column_width westward} {
  set walk {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend walk [list $inst [expr {$westward ? -$column : $column}] $key]
  }
  lmap member [lsort -integer -index 1 [lsort -real -index 2 $walk]] {lindex $member 0}
}

foreach {domain chains} $domains {
  set ordered [lsort -real -index 2 $flops($domain)]
  set bands [expr {2 * [llength $chains]}]
  set per_band [expr {([llength $ordered] + $bands - 1) / $bands}]
  set band 0
  foreach chain $chains {
    set outward [lrange $ordered [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set inward [lrange $ordered [expr {($band + 1) * $per_band}] [expr {($band + 2) * $per_band - 1}]]
    incr band 2
    set insts [concat [walk $outward $column_width 0] [walk $inward $column_width 1]]

    # a chain never ends on a synchronizer's first stage
    set last [expr {[llength $insts] - 1}]
    set moved $last
    while {$moved > 0 && [synchronizer_first_stage [lindex $insts $moved]]} {
      incr moved -1
    }
    if {$moved != $last} {
      set tail [lindex $insts $moved]
      set insts [linsert [lreplace $insts $moved $moved] end $tail]
    }

    # scan_in, SI to QN along the chain, scan_out
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      error "no net on scan_in\[$chain\]"
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # the chain's last flop may have no reset, so test_mode gates the port to keep it known in
    # functional mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm Y] connect $gated
    $port connect $gated
    lassign [[lindex [$previous getITerms] 0] getAvgXY] found gate_x gate_y
    $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
    # the port's old constant may still tie other pins low; drop its tie only when unloaded
    set ties {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq "scan_out\[$chain\]"} {
      # a kept constant must not share its name with the port, which a flat reader joins to it
      $old rename "scan_out_tie_$chain"
    }
    puts "scan chain $chain: [llength $insts] flops in $domain"
  }
}
