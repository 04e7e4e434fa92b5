source $::env(VFB_SCRIPTS)/clock_tree.tcl

set block [ord::get_db_block]

# root point
# The core root gate was fixed at the die centre in the floorplan. The capture root
# gate stands beside it, so that both gated trees start where the paths to the four
# partitions are equal.
set core_gate [$block findInst u_core_gate/u_gate]
set capture_gate [$block findInst u_capture_gate/u_gate]
if { $core_gate eq "NULL" || $capture_gate eq "NULL" } {
  utl::error FLW 970 "root gates u_core_gate/u_gate and u_capture_gate/u_gate not found"
}
lassign [$core_gate getLocation] root_x root_y
$capture_gate setLocation [expr { $root_x + [[$core_gate getMaster] getWidth] + [ord::microns_to_dbu 4.8] }] $root_y
$capture_gate setOrient [$core_gate getOrient]
$capture_gate setPlacementStatus FIRM
utl::info FLW 971 [format "root point %.1f %.1f um" [ord::dbu_to_microns $root_x] \
  [ord::dbu_to_microns $root_y]]

# spines from the clock pins at the south centre to the root gates
foreach {port gate name} [list core_clk $core_gate core capture_clk $capture_gate capture] {
  set clock_pin [$gate findITerm CLK]
  set port_net [[$block findBTerm $port] getNet]
  if { [$clock_pin getNet] ne $port_net } {
    utl::error FLW 972 "[$gate getName]/CLK is not on the $port pin's net"
  }
  $clock_pin disconnect
  set end [spine_from_port $port [iterm_xy $clock_pin] clkspine_$name]
  $clock_pin connect $end
}

# The partitions' core and capture clock pins leave the builder's trees, so that the
# builder balances no register against their insertion delay. They are joined to
# designed branches from the root gates after the tree is built.
set ::vfb_partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vfb_subaperture" } {
    continue
  }
  foreach pin {core_clk capture_clk} {
    set iterm [$inst findITerm $pin]
    lappend ::vfb_partition_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 973 "[llength $::vfb_partition_pins] partition clock pins set aside"

# The builder's own latency balancing padded the free-running branches by estimate and
# overshot the gated trees by 1.3 ns, so it is left out. Balancing follows the tree,
# from timed arrivals.
append ::env(CTS_ARGS) " -no_insertion_delay"
