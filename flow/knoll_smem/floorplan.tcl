set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# partition outline
set partition_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_master [$inst getMaster]
    break
  }
}
if {$partition_master eq ""} {
  error "floorplan.tcl: no partition instance in [$block getName]"
}
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Columns step by a multiple of the site width and of the M3 and M5 pitches, so that every copy of the partition has
# its pins on the top's tracks. The channel therefore comes out a little under 10 um.
set column_grid [expr {$site_width * 8}]
set channel 10.0
set column_pitch [expr {floor(($partition_width + $channel) / $column_grid + 1e-6) * $column_grid}]

# spine height from its track count
# The busiest section, between columns 0 and 1, carries four request buses of 192 wires, four response buses of 169,
# the injection word and mask, the column signals of the six banks east of it and four scan hops per chain.
set spine_wires 1701
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}

# About half of the tracks are left between the power vias, and 7.5% more covers the column selects.
set usable_tracks_per_um [expr {$tracks_per_um / 2}]
set spine_rows [expr {int(ceil($spine_wires / $usable_tracks_per_um * 1.075 / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]

# die and core
set margin 2.16
set core_width [expr {3 * $column_pitch + $partition_width}]
set core_height [expr {2 * $partition_height + $spine_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] \
  [expr {$margin + $core_height}]]

puts [format "floorplan: partition %.2f x %.2f um, column pitch %.3f um, spine %.2f um (%d rows), die %.2f x %.2f um" \
  $partition_width $partition_height $column_pitch $spine_height $spine_rows $die_width $die_height]

# constants behind kept module boundaries, ahead of the flow's repair of tie fanout
source [file join [file dirname [file normalize [info script]]] .. common constants.tcl]
