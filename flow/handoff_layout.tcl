# arguments in the environment: HANDOFF_ODB, HANDOFF_WORK
read_db $::env(HANDOFF_ODB)

# abstract: each layer in use is blocked over the whole block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/surigao_rss.lef

# netlists: one for timing and simulation without the cells that have no signal pins (taps,
# fill, decap), and one with every cell and its supply pins for the chip's LVS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_WORK)/surigao_rss.v
write_verilog -include_pwr_gnd $::env(HANDOFF_WORK)/surigao_rss.pg.v
