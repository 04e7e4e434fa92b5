set block [ord::get_db_block]

# The tree builder starts each gated tree at its own root buffer near the middle of the
# gate's loads. A root gate is a size-1 cell, and left at the die centre it drove 600 um
# of wire to that buffer with a slew of 0.9 ns, so each top root gate moves to the mean
# position of its loads before the tree is built.
foreach gate [$block getInsts] {
  if { ![string match u_*_gate/u_gate [$gate getName]] } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { $count == 0 } {
    utl::error FLW 956 "root gate [$gate getName] has no placed loads"
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  $gate setPlacementStatus PLACED
  $gate setLocation $x $y
  utl::info FLW 957 [format "root gate %s moved to %.1f %.1f um, the mean of %d loads" \
    [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count]
}
detailed_placement
check_placement -verbose
