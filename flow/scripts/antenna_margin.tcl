# The router's antenna check leaves out a cell's own Metal1 and the vias, which the
# kit's deck counts, so a gate that it passes at 199.9 reads 203.8 in the layout.
# Diodes are added down to a margin below the limit instead, each round followed by
# a route.
set antenna_rounds 0
while { $antenna_rounds < $::env(VFB_ANTENNA_ROUNDS)
        && [repair_antennas -ratio_margin $::env(VFB_ANTENNA_MARGIN)] } {
  detailed_route {*}$::all_args
  incr antenna_rounds
}
utl::info FLW 993 "antenna repair with a margin of $::env(VFB_ANTENNA_MARGIN)%:\
  $antenna_rounds rounds"
