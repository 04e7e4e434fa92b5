# ECO on the routed database against the extracted parasitics: setup and slew repair by
# resizing, then hold buffers. Only new and resized cells move, and only the nets whose
# pins changed are routed again, so the rest of the routing stays as signed off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
read_sdc $::env(VFB_SDC_FILE)
set_propagated_clock [all_clocks]

# In shift mode every port's minimum input delay is 0 ns, below the functional
# budgets that the flow repaired against, so the ECO holds the inputs to 0 ns.
foreach clock {core_clk capture_clk} {
  set name VFB_ECO_[string toupper [lindex [split $clock _] 0]]_INPUTS
  if { [info exists ::env($name)] } {
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $::env($name)]
  }
}

# The routed design's parasitics come from the flow's extraction. Extracting in this
# session would drop the router's patches, and the router then stops on the wires.
read_spef $::env(RESULTS_DIR)/6_0_base.spef

report_worst_slack -max
report_tns -max

# cells as they stand
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# setup, by resizing only, so that no new wire is guessed ahead of its route
repair_timing -setup -setup_margin $::env(VFB_ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -verbose
report_worst_slack -max

# The drivers of pins near the slew limit go up one size a round. Sign-off's extraction
# reads slews up to 15% above the flow's, hence the margin. Buffers that repair_design
# adds here are placed for wires that the reroute doesn't follow.
set slew_share [expr {1.0 - $::env(VFB_ECO_SLEW_MARGIN) / 100.0}]
set upsized 0
set kept [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 2000 -no_line_splits
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line \
           -> name limit slew] } {
      continue
    }
    if { $slew <= $limit * $slew_share } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
  }
  if { [dict size $drivers] == 0 } {
    break
  }
  set changed_round 0
  dict for {name master} $drivers {
    set bigger {}
    if { [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size] } {
      foreach cell [get_lib_cells */${base}_*] {
        set candidate [get_name $cell]
        if { [regexp "^${base}_(\[0-9\]+)\$" $candidate -> drive] && $drive > $size
             && ($bigger eq "" || $drive < $bigger_drive) } {
          set bigger $candidate
          set bigger_drive $drive
        }
      }
    }
    if { $bigger eq "" } {
      dict set kept $name $master
      continue
    }
    replace_cell [get_cells $name] $bigger
    incr upsized
    incr changed_round
  }
  if { $changed_round == 0 } {
    break
  }
}
utl::info FLW 972 "$upsized drivers of pins near the slew limit upsized,\
  [dict size $kept] left at their largest size: [dict keys $kept]"
report_check_types -max_slew -violators

# In shift mode the reset and trigger pins are ordinary inputs at a 0 ns minimum from the
# mean clock arrival, while the flow SDC bounds them only from above. The ECO drops their
# hold exceptions and gives each the shift-mode minimum on its own clock, so that hold
# and removal at the late free-running branches are repaired too. This comes after the
# setup repair, since the reference pins of these minimums also shift the pins' bounds.
if { [info exists ::env(VFB_ECO_ASYNC_INPUTS)] } {
  foreach entry $::env(VFB_ECO_ASYNC_INPUTS) {
    lassign [split $entry =] port clock
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
  }
}

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(VFB_ECO_HOLD_MARGIN) -verbose

# endpoints that the repair leaves (RSZ-0064) get delay cells ahead of the pin, one a round
set delay_cells 0
for { set round 0 } { $round < 8 } { incr round } {
  set paths [find_timing_paths -path_delay min -slack_max $::env(VFB_ECO_HOLD_MARGIN) \
    -group_path_count 100 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] \
      -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_delay_$delay_cells
    incr delay_cells
  }
}
utl::info FLW 971 "$delay_cells delay cells ahead of endpoints that the repair left"
report_worst_slack -min

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# every net on a new, resized or moved cell loses its wires and is routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name]
       eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 970 "$changed cells added, resized or moved, [dict size $nets] nets on them,\
  $rerouted of which lost their wires"

global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas on the rerouted nets, repaired as in the flow's routing stage
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# With the asynchronous pins' minimums in the session, their reference pins would count
# the clock's latency into the pins' upper bounds, so the database then keeps the
# constraints it came with.
if { [info exists ::env(VFB_ECO_ASYNC_INPUTS)] } {
  file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
