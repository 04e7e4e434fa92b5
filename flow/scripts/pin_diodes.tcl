# A bank macro's LEF gives each input its gate area but the router's antenna check
# leaves out the macro's own metal behind the pin (ANTENNAPARTIALMETALAREA, up to 80
# of the ratio of 200), and a partition input is open until the top's wiring joins it.
# Both get a diode beside the pin before routing, so that it joins on the lowest metal.
proc place_pin_diode { name net x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set width [$master getWidth]
set height [$master getHeight]
set count 0

# block inputs, just outside the block's edge nearest the pin
set block_inputs 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distances [list \
      [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }] \
      [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set y [expr { [$box yMin] - $height }] }
      1 { set y [$box yMax] }
      2 { set x [expr { [$box xMin] - $width }] }
      3 { set x [$box xMax] }
    }
    place_pin_diode antenna_[incr count]_in $net $x $y
    incr block_inputs
  }
}

# input ports
set port_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set box [$bterm getBBox]
  place_pin_diode antenna_[incr count]_in $net [$box xMin] [$box yMin]
  incr port_inputs
}

utl::info FLW 992 "diodes at $block_inputs block inputs and $port_inputs input ports"

global_connect
detailed_placement
check_placement
