# The router's antenna check leaves out a cell's own Metal1 and the vias, which the
# kit's deck counts, so a gate that it passes at 199.9 reads 203.8 in the layout.
# Diodes are added down to a margin below the limit instead, each round followed by
# a route.
proc antenna_diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      incr count
    }
  }
  return $count
}

# repair_antennas reports true even when it found nothing, so rounds end on the count
set antenna_rounds 0
set antenna_diodes [antenna_diode_count]
while { $antenna_rounds < $::env(VFB_ANTENNA_ROUNDS) } {
  repair_antennas -ratio_margin $::env(VFB_ANTENNA_MARGIN)
  set diodes [antenna_diode_count]
  if { $diodes == $antenna_diodes } {
    break
  }
  set antenna_diodes $diodes
  detailed_route {*}$::all_args
  incr antenna_rounds
}
utl::info FLW 993 "antenna repair with a margin of $::env(VFB_ANTENNA_MARGIN)%:\
  $antenna_rounds rounds, $antenna_diodes diodes in all"
