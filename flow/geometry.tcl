# hooks are sourced inside a procedure, so the figures below are made global
global dbu core core_x0 core_y0 core_x1 core_y1 bank_width bank_height regfile_width regfile_height
global table_width table_height channel pair_gap pair_width cluster_width cluster_x0 cluster_x1 lane_span

# outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
lassign [master_size fakeram7_128x64] table_width table_height

# bank cluster, centred; channel j lies between bank j (mirrored) and bank j+4
set channel $::env(BANK_CHANNEL)
set pair_gap $::env(BANK_PAIR_GAP)
set pair_width [expr {2 * $bank_width + $channel}]
set cluster_width [expr {4 * $pair_width + 3 * $pair_gap}]
set cluster_x0 [expr {($core_x0 + $core_x1 - $cluster_width) / 2}]
set cluster_x1 [expr {$cluster_x0 + $cluster_width}]

proc channel_centre {j} {
  expr {$::cluster_x0 + $j * ($::pair_width + $::pair_gap) + $::bank_width + $::channel / 2}
}

# lane regions west and east of the cluster
set lane_span [expr {($cluster_x0 - $core_x0) / 2}]
proc lane_region {lane} {
  if {$lane < 2} {
    set x0 [expr {$::core_x0 + $lane * $::lane_span}]
  } else {
    set x0 [expr {$::cluster_x1 + ($lane - 2) * $::lane_span}]
  }
  list $x0 [expr {$x0 + $::lane_span}]
}
