source $::env(VFB_SCRIPTS)/checks.tcl

# The chip feeds each rail at six TopMetal2 taps: two on the north edge and two on
# each of the west and east edges, a third and two thirds of the way along.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech_layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr { 10 * [$block getDbUnitsPerMicron] }]

proc straps_of { net layer } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY] } {
        lappend straps $box
      }
    }
  }
  return $straps
}

proc nearest { straps y } {
  set best ""
  foreach box $straps {
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set straps [straps_of $net $tech_layer]
  if { $straps eq {} } {
    utl::error FLW 970 "$name has no TopMetal2 straps"
  }
  # pdngen leaves a pin at each strap that reaches the edge; only the taps stay
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  set north [nearest $straps [$die yMax]]
  foreach third {1 2} {
    set x [expr { [$die xMin] + $third * [$die dx] / 3 }]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tech_layer [expr { $x - $tap_length / 2 }] [$north yMin] \
      [expr { $x + $tap_length / 2 }] [$north yMax]
    $pin setPlacementStatus FIRM

    set strap [nearest $straps [expr { [$die yMin] + $third * [$die dy] / 3 }]]
    foreach {from to} [list [$die xMin] [expr { [$die xMin] + $tap_length }] \
                           [expr { [$die xMax] - $tap_length }] [$die xMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tech_layer $from [$strap yMin] $to [$strap yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_supplies
