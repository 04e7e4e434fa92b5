# Both banks sit against the north edge, pins facing south to the lanes: bank 0 in
# the west corner and bank 1 in the east corner, so the channel between them opens
# onto the logic below.
source $::env(VFB_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist" } {
    dict set banks [$inst getName] $inst
  }
}
if { [dict size $banks] != 2 } {
  utl::error FLW 950 "expected two banks, found [dict size $banks]"
}
lassign [lmap name [lsort -dictionary [dict keys $banks]] { dict get $banks $name }] bank0 bank1

set top [expr { [$core yMax] - [[$bank0 getMaster] getHeight] }]
$bank0 setOrient R0
$bank0 setLocation [$core xMin] $top
$bank1 setOrient R0
$bank1 setLocation [expr { [$core xMax] - [[$bank1 getMaster] getWidth] }] $top
foreach bank [list $bank0 $bank1] {
  $bank setPlacementStatus FIRM
  utl::info FLW 951 "[$bank getName] at [to_um [lindex [$bank getLocation] 0]]\
    [to_um [lindex [$bank getLocation] 1]] um, R0"
}
