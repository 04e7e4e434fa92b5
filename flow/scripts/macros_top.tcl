source $::env(VFB_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  utl::info FLW 952 "[$inst getName] at [to_um $x] [to_um $y] um, $orient"
}

# partition row along the north edge, u_subaperture0 to 3 west to east
set partitions [dict create]
set rams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "vfb_subaperture" && [regexp {u_subaperture(\d)$} [$inst getName] -> index] } {
    dict set partitions $index $inst
  } elseif { $master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"
             && [regexp {g_row\\?\[(\d)\\?\]\.g_column\\?\[(\d)\\?\]} [$inst getName] -> row column] } {
    dict set rams $row,$column $inst
  }
}
if { [dict size $partitions] != 4 || [dict size $rams] != 8 } {
  utl::error FLW 953 "expected 4 partitions and 8 state macros, found\
    [dict size $partitions] and [dict size $rams]"
}

set channel [expr { $::env(VFB_PARTITION_CHANNEL) * $dbu }]
set partition_width [[[dict get $partitions 0] getMaster] getWidth]
set partition_height [[[dict get $partitions 0] getMaster] getHeight]
set partition_y [expr { [$core yMax] - $partition_height }]
set row_width [expr { 4 * $partition_width + 3 * $channel }]
set row_west [expr { ([$core xMin] + [$core xMax] - $row_width) / 2 }]
set row_west [expr { $row_west / [$block getDbUnitsPerMicron] * [$block getDbUnitsPerMicron] }]
for { set index 0 } { $index < 4 } { incr index } {
  set x [expr { $row_west + $index * ($partition_width + $channel) }]
  place_fixed [dict get $partitions $index] $x $partition_y R0
}

# State block: state row 0 above and row 1 below a horizontal channel that both
# rows' pins face, columns 0 to 3 west to east with a vertical channel between
# columns 1 and 2. Column c of both rows thus meets across the channel.
# The macros of a pair keep a gap of a halo. Abutting, their Metal1 and N-well edges
# stood closer than the kit's M1.b and NW.b1 spacing in the merged layout.
set ram_width [[[dict get $rams 0,0] getMaster] getWidth]
set ram_height [[[dict get $rams 0,0] getMaster] getHeight]
set channel_x [expr { $::env(VFB_STATE_CHANNEL_X) * $dbu }]
set channel_y [expr { $::env(VFB_STATE_CHANNEL_Y) * $dbu }]
set gap [expr { $::env(VFB_STATE_GAP) * $dbu }]
set block_width [expr { 4 * $ram_width + 2 * $gap + $channel_x }]
set west [expr { ([$core xMin] + [$core xMax] - $block_width) / 2 }]
set south_edge [expr { [$core yMin] + $::env(VFB_SOUTH_BAND) * $dbu }]
set north_edge [expr { $partition_y - $::env(VFB_TREE_BAND) * $dbu }]
set middle [expr { ($south_edge + $north_edge) / 2 }]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach key [dict keys $rams] {
  lassign [split $key ,] row column
  set x [expr { $west + $column * $ram_width + ($column >= 2 ? $channel_x : 0)
                + ($column % 2) * $gap + ($column >= 2 ? $gap : 0) }]
  set x [expr { $x / $grid * $grid }]
  if { $row == 0 } {
    place_fixed [dict get $rams $key] $x [expr { ($middle + $channel_y / 2) / $grid * $grid }] R0
  } else {
    place_fixed [dict get $rams $key] $x \
      [expr { ($middle - $channel_y / 2 - $ram_height) / $grid * $grid }] MX
  }
}
