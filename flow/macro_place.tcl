source [file join [file dirname [info script]] geometry.tcl]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc numbers_in {name} {
  regexp -all -inline {[0-9]+} $name
}

# macros sit on the site and row grid so that rows beside them stay whole
proc on_grid {x y} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / 0.054) * 0.054}]
  set y [expr {$::core_y0 + round(($y - $::core_y0) / 0.27) * 0.27}]
  list [format %.3f $x] [format %.3f $y]
}

proc put {name x y orientation} {
  place_macro -macro_name $name -location [on_grid $x $y] -orientation $orientation
}

# banks: bank j mirrored west of channel j, bank j+4 east of it, both on the south edge
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}
foreach name $banks {
  set bank [lindex [numbers_in $name] end]
  set pair [expr {$bank % 4}]
  set x [expr {$cluster_x0 + $pair * ($pair_width + $pair_gap)}]
  if {$bank < 4} {
    put $name $x $core_y0 MY
  } else {
    put $name [expr {$x + $bank_width + $channel}] $core_y0 R0
  }
}

# indirection table at the west end of the cluster, north, pins toward the ordering logic
set tables [macros_of fakeram7_128x64]
if {[llength $tables] != 1} {
  error "expected 1 indirection table, found [llength $tables]"
}
set table_gap 6.0
put [lindex $tables 0] [expr {$cluster_x0 - $table_gap - $table_width}] [expr {$core_y1 - $table_height}] MY

# lane regfiles: three side by side per lane, between the lane front and the cluster,
# pins facing the cluster; lanes 0 and 2 on the south edge, lanes 1 and 3 above them
set regfiles [macros_of fakeregfile_128x64]
if {[llength $regfiles] != 12} {
  error "expected 12 lane regfiles, found [llength $regfiles]"
}
set gap $::env(REGFILE_GAP)
set column_width [expr {3 * ($regfile_width + $gap)}]
set parts {data_low data_high side}
foreach name $regfiles {
  set lane [lindex [numbers_in $name] 0]
  set part [lsearch -exact $parts [lindex [split $name .] end]]
  if {$part < 0} {
    error "unknown regfile $name"
  }
  set y [expr {$core_y0 + ($lane % 2) * ($regfile_height + 4.0)}]
  if {$lane < 2} {
    set x [expr {$cluster_x0 - $table_gap - $column_width + $part * ($regfile_width + $gap)}]
    put $name $x $y MY
  } else {
    set x [expr {$cluster_x1 + $table_gap + $gap + $part * ($regfile_width + $gap)}]
    put $name $x $y R0
  }
}
