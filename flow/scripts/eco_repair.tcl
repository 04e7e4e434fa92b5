# ECO on the routed database against the extracted parasitics: clock taps for late port
# registers, setup and slew repair by resizing, then hold buffers. Only new and resized
# cells move, and only the nets whose pins changed are routed again, so the rest of the
# routing stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
read_sdc $::env(VFB_SDC_FILE)
set_propagated_clock [all_clocks]

# The database's SDC keeps the hold uncertainty of 0.45 ns that the tree stage sets at the
# macros' clock pins (post_cts.tcl). A pin's uncertainty takes the place of its clock's,
# so those pins had none for setup, and on eco7 of the rebuild with the mended RTL the
# ECO read a path into a state macro at +0.21 ns where sign-off's constraints give
# -0.09 ns. With VFB_ECO_MACRO_SETUP_UNCERTAINTY set, the pins get that setup uncertainty.
if { [info exists ::env(VFB_ECO_MACRO_SETUP_UNCERTAINTY)] && $::env(VFB_ECO_MACRO_SETUP_UNCERTAINTY) ne "" } {
  set_clock_uncertainty -setup $::env(VFB_ECO_MACRO_SETUP_UNCERTAINTY) [get_pins -quiet */u_macro/*CLK]
}

# In shift mode every port's minimum input delay is 0 ns, below the functional
# budgets that the flow repaired against, so the ECO holds the inputs to 0 ns.
foreach clock {core_clk capture_clk} {
  set name VFB_ECO_[string toupper [lindex [split $clock _] 0]]_INPUTS
  if { [info exists ::env($name)] } {
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $::env($name)]
  }
}

# parasitics of the starting database, one file a corner
# The flow extracts them as sign-off does, in a session of its own, since extracting here
# would drop the router's patches and the router then stops on the wires. The files name
# the tree builder's escaped slashes plain, with '|' as the divider, so those names are
# plain while the files are read and escaped again after.
set block [ord::get_db_block]
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { [regsub -all {\\/} $name / plain] } {
    $object rename $plain
    lappend renamed $object $name
  }
}
foreach corner {slow fast} {
  set spef $::env(VFB_ECO_SPEF_[string toupper $corner])
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
foreach {object name} $renamed {
  $object rename $name
}
utl::info FLW 979 "[expr { [llength $renamed] / 2 }] names with escaped slashes read plain"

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
set tapped_nets [dict create]

# scan chain ends first, since the clock taps below judge the port registers they leave
if { [info exists ::env(VFB_ECO_CHAIN_ENDS)] && $::env(VFB_ECO_CHAIN_ENDS) ne "" } {
  source $::env(VFB_SCRIPTS)/chain_ends.tcl
}

# buffers beside block outputs with far loads
if { [info exists ::env(VFB_ECO_PIN_BUFFER_REACH)] && $::env(VFB_ECO_PIN_BUFFER_REACH) ne "" } {
  source $::env(VFB_SCRIPTS)/pin_buffers.tcl
}

# port registers late on their clock
# The free-running branches end on buffers at far registers, fed over long wires, and
# some port registers there saw their clock 0.9 to 1.7 ns after the clock's mean
# arrival, as did a few behind late clock gates. Each late group moves to a new buffer
# whose input taps the buffer chain above it, one stage further up until the group is
# within the margin. Behind a clock gate the gate moves instead, with every register
# behind it, if there are few. Sign-off judges the functional and shift modes apart,
# each with its own port registers and limits, so both are searched.
set clock_taps 0
proc clock_arrival_at { pin clock corner } {
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner
}
proc registers_behind { pin } {
  set count 0
  set nets [list [get_nets -of_objects $pin]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input&&is_hierarchical==0"] {
      set cell [get_cells -of_objects $load]
      if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        incr count
      }
    }
  }
  return $count
}
if { [info exists ::env(VFB_ECO_PORT_SKEW)] && $::env(VFB_ECO_PORT_SKEW) ne "" } {
  set test_pins [get_ports $::env(VFB_ECO_TEST_PINS)]
  foreach {mode test_value margins} [list func 0 $::env(VFB_ECO_PORT_SKEW) \
                                          shift 1 $::env(VFB_ECO_SHIFT_PORT_SKEW)] {
    set_case_analysis $test_value $test_pins
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach entry $margins {
      lassign [split $entry =] clock skew_margin
      set skew_margin [expr { $skew_margin * 1e-9 }]
      set port_registers [dict create]
      # each search frees the paths of the one before
      foreach side {in out} {
        if { $side eq "in" } {
          set paths [find_timing_paths -from [all_inputs -no_clocks] -to [get_clocks $clock] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
          set paths [find_timing_paths -from [get_clocks $clock] -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        foreach path $paths {
          foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if { $pin ne "" && ![get_property $pin is_port] } {
              dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
            }
          }
        }
      }
      set seen [dict keys [lindex [dict values [dict get $latencies $clock]] 0]]
      set skew_corner [expr { "slow" in $seen ? "slow" : [lindex $seen 0] }]
      set times [lmap corners [dict values [dict get $latencies $clock]] { dict get $corners $skew_corner }]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      utl::info FLW 977 [format "%s, %s: %d port registers, mean arrival %.3f ns" $mode $clock \
        [dict size $port_registers] [expr { $mean * 1e9 }]]
      set groups [dict create]
      dict for {pin corners} [dict get $latencies $clock] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if { [dict exists $port_registers $inst]
             && [dict get $corners $skew_corner] - $mean > $skew_margin } {
          dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }

      dict for {net_name pins} $groups {
        # an earlier move may have taken this group along
        sta::worst_slack_cmd max
        if { [clock_arrival_at [lindex $pins 0] $clock $skew_corner] - $mean <= $skew_margin } {
          continue
        }

        # the pins that move, the group's own or a clock gate's above it, and how far
        # back the chain of buffers above them reaches
        set moving $pins
        set earliest ""
        set net [get_nets $net_name]
        while { 1 } {
          set driver [get_pins -quiet -of_objects $net -filter "direction==output&&is_hierarchical==0"]
          if { [llength $driver] != 1 } {
            break
          }
          set driver_cell [get_cells -of_objects $driver]
          set master [get_property $driver_cell ref_name]
          if { $master eq $::env(CLOCK_GATE_CELL) && $moving eq $pins
               && [registers_behind $driver] <= $::env(VFB_ECO_GATE_MOVE_MAX) } {
            set moving [get_pins -of_objects $driver_cell -filter "lib_pin_name==CLK"]
            set net [get_nets -of_objects $moving]
            continue
          }
          if { ![string match sg13g2_buf_* $master] } {
            break
          }
          set driver_input [get_pins -of_objects $driver_cell -filter "direction==input"]
          set earliest [clock_arrival_at $driver_input $clock $skew_corner]
          set net [get_nets -of_objects $driver_input]
        }
        if { $earliest eq "" || $earliest > $mean - $skew_margin / 2 } {
          utl::info FLW 978 [format "%d port registers of %s on %s left: no buffer chain above\
            reaches the mean" [llength $pins] $clock $net_name]
          continue
        }

        set sum_x 0
        set sum_y 0
        foreach pin $moving {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $moving]
        set old_net_name [get_full_name [get_nets -of_objects [lindex $moving 0]]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $old_net_name] -load_pins $moving \
          -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] \
            [ord::dbu_to_microns [expr { $sum_y / $count }]]] -buffer_name eco_clock_tap_$clock_taps
        incr clock_taps
        set output_net [get_nets -of_objects [lindex $moving 0]]
        set buffer_cell [get_cells -of_objects \
          [get_pins -of_objects $output_net -filter "direction==output&&is_hierarchical==0"]]
        set input [get_pins -of_objects $buffer_cell -filter "direction==input"]
        # kept as database objects: a name from the timer escapes brackets differently
        set old_db_net [sta::sta_to_db_net [get_nets $old_net_name]]
        dict set tapped_nets $old_db_net $old_db_net

        # one stage up the chain at a time, only through buffers
        set stage 0
        while { 1 } {
          foreach net [list [get_nets -of_objects $input] $output_net] {
            est::estimate_parasitic_net $net
          }
          sta::worst_slack_cmd max
          set arrival [clock_arrival_at [lindex $pins 0] $clock $skew_corner]
          set tap_net [get_nets -of_objects $input]
          set driver [get_pins -quiet -of_objects $tap_net -filter "direction==output&&is_hierarchical==0"]
          if { $arrival - $mean <= $skew_margin / 2 || $stage >= 60 || [llength $driver] != 1 } {
            break
          }
          set driver_cell [get_cells -of_objects $driver]
          if { ![string match sg13g2_buf_* [get_property $driver_cell ref_name]] } {
            break
          }
          set upper_net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction==input"]]
          disconnect_pin $tap_net $input
          connect_pin $upper_net $input
          est::estimate_parasitic_net $tap_net
          incr stage
        }

        # a far-load buffer left without loads goes, and its input net is routed again
        set old_net [get_nets $old_net_name]
        if { [llength [get_pins -quiet -of_objects $old_net \
               -filter "direction==input&&is_hierarchical==0"]] == 0 } {
          set old_driver [get_cells -of_objects \
            [get_pins -of_objects $old_net -filter "direction==output&&is_hierarchical==0"]]
          set old_input_net [get_nets -of_objects \
            [get_pins -of_objects $old_driver -filter "direction==input"]]
          set old_input_db_net [sta::sta_to_db_net $old_input_net]
          dict set tapped_nets $old_input_db_net $old_input_db_net
          dict unset tapped_nets $old_db_net
          odb::dbInst_destroy [sta::sta_to_db_inst $old_driver]
          odb::dbNet_destroy [sta::sta_to_db_net $old_net]
        }
        utl::info FLW 975 [format "%s: %d port registers of %s, %s, moved %d stages up, to %.3f ns\
          against a mean of %.3f ns" $mode [llength $pins] $clock \
          [expr { $moving eq $pins ? "on a tap of their own" : "with their clock gate" }] $stage \
          [expr { $arrival * 1e9 }] [expr { $mean * 1e9 }]]
      }
    }
  }
  unset_case_analysis $test_pins
}
utl::info FLW 976 "$clock_taps late port register groups given clock taps of their own"

# setup, by resizing only, so that no new wire is guessed ahead of its route
# On the lane change's top the resizer stopped on RSZ-0074 (a net whose stored guides
# it could not follow). The resizes made up to then stand, the round goes on with the
# other repairs, and the warning says that setup repair ended early.
if { [catch { repair_timing -setup -setup_margin $::env(VFB_ECO_SETUP_MARGIN) -skip_pin_swap \
                -skip_buffering -skip_gate_cloning -verbose } message] } {
  utl::warn FLW 980 "setup repair ended early: $message"
}
report_worst_slack -max

# The drivers of pins near the slew limit go up one size a round. Sign-off's extraction
# reads slews up to 15% above the flow's, hence the margin. Buffers that repair_design
# adds here are placed for wires that the reroute doesn't follow.
# A delay cell or a cell at its largest size can't go up a size. Its far loads get a
# buffer beside each, or, with VFB_ECO_SLEW_AT_DRIVER set, its whole net goes to one buffer
# beside it: a buffer beside the load leaves the long wire on the weak driver.
set slew_share [expr {1.0 - $::env(VFB_ECO_SLEW_MARGIN) / 100.0}]
set slew_at_driver [expr { [info exists ::env(VFB_ECO_SLEW_AT_DRIVER)] && $::env(VFB_ECO_SLEW_AT_DRIVER) }]
set upsized 0
set slew_buffers 0
set kept [dict create]
set driver_pins [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 2000 -no_line_splits
  set report [sta::redirect_string_end]
  set drivers [dict create]
  set loads [dict create]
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
      dict set driver_pins [get_full_name $inst] $driver
      if { [get_property $pin direction] eq "input" } {
        dict lappend loads [get_full_name $inst] $pin
      }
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
    if { $bigger eq "" && $slew_at_driver } {
      set driver [dict get $driver_pins $name]
      set net [get_nets -of_objects $driver]
      set net_loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if { [llength $net_loads] == 0 } {
        dict set kept $name $master
        continue
      }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $net_loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_slew_$slew_buffers
      utl::info FLW 966 "$name ($master) drives [llength $net_loads] loads through\
        eco_slew_$slew_buffers beside it"
      incr slew_buffers
      incr changed_round
      continue
    }
    if { $bigger eq "" } {
      # a delay cell or a largest cell drives its far loads through a buffer beside each
      if { [dict exists $loads $name] } {
        foreach pin [lsort -unique [dict get $loads $name]] {
          if { [string match eco_slew_* [get_name [get_cells -of_objects $pin]]] } {
            continue
          }
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
            -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_slew_$slew_buffers
          incr slew_buffers
          incr changed_round
        }
      } else {
        dict set kept $name $master
      }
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
utl::info FLW 972 "$upsized drivers of pins near the slew limit upsized, $slew_buffers loads\
  buffered, [dict size $kept] left at their largest size: [dict keys $kept]"
report_check_types -max_slew -violators

# Hold repair puts its delay cells at a driver, so a net that feeds both a near load short
# of hold and a far load short of setup carries the cells to both. On eco7 of the rebuild
# with the mended RTL, three delay cells of 2 ns in all sat ahead of the BIST write data
# tree of every state macro, whose far pins then missed setup by 0.18 ns. With
# VFB_ECO_HOLD_BYPASS set, the load that follows the last delay cell on each path short of
# setup moves to the net ahead of that chain of delay cells and buffers, and stays there
# only if every path through it keeps the hold margin.
set bypassed 0
if { [info exists ::env(VFB_ECO_HOLD_BYPASS)] && $::env(VFB_ECO_HOLD_BYPASS) } {
  set paths [find_timing_paths -path_delay max -slack_max $::env(VFB_ECO_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
  # the loads first, since an edit frees the paths found before it
  set loads {}
  foreach path $paths {
    set load ""
    set after_delay 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { [get_property $pin direction] eq "output" } {
        set after_delay [string match sg13g2_dlygate* $master]
      } elseif { $after_delay } {
        set load [get_full_name $pin]
        set after_delay 0
      }
    }
    if { $load ne "" && [lsearch -exact $loads $load] < 0 } {
      lappend loads $load
    }
  }
  utl::info FLW 960 "[llength $loads] loads follow a delay cell on paths short of setup"

  foreach load_name $loads {
    set load [get_pins $load_name]
    # up the chain of delay cells and buffers to the first other driver
    set old_net [get_nets -of_objects $load]
    set root_net $old_net
    while { 1 } {
      set driver [get_pins -quiet -of_objects $root_net -filter "direction==output&&is_hierarchical==0"]
      if { [llength $driver] != 1 } {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      if { ![string match sg13g2_dlygate* [get_property $driver_cell ref_name]]
           && ![string match sg13g2_buf_* [get_property $driver_cell ref_name]] } {
        break
      }
      set root_net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction==input"]]
    }
    if { [get_full_name $root_net] eq [get_full_name $old_net] } {
      continue
    }

    set old_name [get_full_name $old_net]
    set root_name [get_full_name $root_net]
    disconnect_pin $old_net $load
    connect_pin $root_net $load
    foreach net [list $old_net $root_net] {
      est::estimate_parasitic_net $net
    }
    sta::worst_slack_cmd min
    set hold [find_timing_paths -path_delay min -through [get_pins $load_name]]
    set hold_slack [expr { [llength $hold] ? [get_property [lindex $hold 0] slack] : 1.0 }]
    if { $hold_slack < $::env(VFB_ECO_HOLD_MARGIN) } {
      disconnect_pin $root_net [get_pins $load_name]
      connect_pin $old_net [get_pins $load_name]
      foreach net [list $old_net $root_net] {
        est::estimate_parasitic_net $net
      }
      utl::info FLW 962 [format "%s stays behind its delay cells: hold %.3f ns ahead of them" \
        $load_name $hold_slack]
      continue
    }
    foreach net [list $old_net $root_net] {
      set db_net [sta::sta_to_db_net $net]
      dict set tapped_nets $db_net $db_net
    }
    incr bypassed
    utl::info FLW 963 [format "%s moved from %s to %s ahead of its delay cells, hold %.3f ns" \
      $load_name $old_name $root_name $hold_slack]
  }
  utl::info FLW 961 "$bypassed loads moved ahead of their delay cells"
  report_worst_slack -max
}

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

# Sign-off and the flat check each choose their own reference register for the ports.
# On the rebuild with the mended RTL, port paths that the ECO had held to the hold margin
# read -0.012 ns at sign-off and -0.037 ns in the flat check, so a round can hold the
# paths from every input port to a margin of their own on top, by lowering each port's
# minimum delay.
if { [info exists ::env(VFB_ECO_INPUT_HOLD_MARGIN)] && $::env(VFB_ECO_INPUT_HOLD_MARGIN) ne "" } {
  set inputs_by_clock [dict create]
  foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -from $port -path_delay min]
    if { $path eq "" } {
      continue
    }
    set clock [get_property [lindex $path 0] startpoint_clock]
    if { $clock ne "" } {
      dict lappend inputs_by_clock [get_name $clock] $port
    }
  }
  set lowered 0
  dict for {clock ports} $inputs_by_clock {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr { -$::env(VFB_ECO_INPUT_HOLD_MARGIN) }] $ports
    incr lowered [llength $ports]
  }
  utl::info FLW 965 "minimum delay of $lowered input ports lowered by\
    $::env(VFB_ECO_INPUT_HOLD_MARGIN) ns on [join [dict keys $inputs_by_clock] {, }]"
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
dict for {key net} $tapped_nets {
  set name [$net getName]
  if { [$block findNet $name] ne $net } {
    utl::error FLW 980 "net $name, whose clock pins moved, is not in the database"
  }
  dict set nets $name $net
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 970 "$changed cells added, resized or moved, [dict size $nets] nets on them\
  or on moved clock pins, $rerouted of which lost their wires"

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
# With the asynchronous pins' or the lowered minimums in the session, their reference
# pins would count the clock's latency into the pins' upper bounds, so the database then
# keeps the constraints it came with.
if { [info exists ::env(VFB_ECO_ASYNC_INPUTS)]
     || ([info exists ::env(VFB_ECO_INPUT_HOLD_MARGIN)] && $::env(VFB_ECO_INPUT_HOLD_MARGIN) ne "") } {
  file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
