# clock drivers over the kit's fanout limit
# With repeaters 300 um apart, a short H-tree keeps no buffer at its branch points, and
# its root drove 16 leaf buffers. Such a driver hands its loads, in groups of at most 8
# taken by position, to new buffers of its own size beside it, so every sink below it
# gains one stage. Every buffer size is looked at, since a partition's tree roots are
# sg13g2_buf_8.
set block [ord::get_db_block]
set split_drivers 0
foreach driver [$block getInsts] {
  set master [[$driver getMaster] getName]
  if { ![string match sg13g2_buf_* $master] } {
    continue
  }
  set net [[$driver findITerm X] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  lassign [$driver getLocation] driver_x driver_y
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set pins {}
    foreach member $members {
      lappend pins [get_pins [lindex $member 2]]
    }
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name clksplit_${split_drivers}_$group
  }
  incr split_drivers
}
utl::info FLW 958 "$split_drivers clock drivers over 8 loads split"

# clock loads far from their driver
# A sparse tree, such as a free-running branch's, can end on a leaf buffer up to 2 mm
# from its registers, whose clock pins then saw slews of 0.6 ns at the top. Registers
# and gates over 150 um from their driver are grouped within 100 um, and each group
# gets a buffer of its own. Tree buffers stand 300 um apart by design and are left.
set far_groups 0
foreach net [expr { [info exists ::env(VFB_CLOCK_FAR_LOADS)] ? [$block getNets] : {} }] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal]
         || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 150] } {
      lappend far [list $x $y [$iterm getName]]
    }
  }
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] seed_x seed_y
    set members {}
    set rest {}
    foreach load $far {
      lassign $load x y
      if { [llength $members] < 8
           && abs($x - $seed_x) + abs($y - $seed_y) <= [ord::microns_to_dbu 100] } {
        lappend members $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
      lappend pins [get_pins [lindex $member 2]]
    }
    set count [llength $members]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] \
        [ord::dbu_to_microns [expr { $sum_y / $count }]]] \
      -buffer_name clkfar_$far_groups
    incr far_groups
  }
}
utl::info FLW 959 "$far_groups groups of distant clock loads buffered"

# designed branches to the partitions and balancing, where the step before the builder
# set the partitions' pins aside (the top)
set aside {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vfb_subaperture" } {
    foreach pin_name {core_clk capture_clk} {
      set pin [$inst findITerm $pin_name]
      if { [$pin getNet] eq "NULL" } {
        lappend aside $pin
      }
    }
  }
}
if { [llength $aside] } {
  source $::env(VFB_SCRIPTS)/clock_tree.tcl
  set partition_pins {}
  foreach {clock gate_name} {core_clk u_core_gate/u_gate capture_clk u_capture_gate/u_gate} {
    set insertion [partition_insertion $clock]
    set pins {}
    foreach pin $aside {
      if { [[$pin getMTerm] getName] eq $clock } {
        lappend pins $pin
        lappend partition_pins [list $pin $insertion]
      }
    }
    partition_tree [$block findInst $gate_name] $pins clkpart_[lindex [split $clock _] 0]
    utl::info FLW 985 [format "%s: partitions' pins on a designed tree, aimed %.3f ns early" \
      $clock $insertion]
  }
  balance_clock_groups $partition_pins 5
  global_connect
}

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists, and timing is repaired after.
set ::clock_tree_built 1
read_sdc $::env(VFB_SDC_FILE)
set_propagated_clock [all_clocks]

# The macros' hold times are large (0.9 ns at the slow corner), and the banks' write
# pins lost 0.4 ns of hold slack between global route and the extracted design, so
# the flow repairs them against 0.45 ns of hold uncertainty at the macros' clocks.
set_clock_uncertainty -hold 0.45 [get_pins -quiet */u_macro/*CLK]
estimate_parasitics -placement

# clock gates with more than one load
# A gate is a size-1 cell. The partition's root gate drove two tree roots at 0.33 ns
# with a slew of 0.29 ns, which slowed the stage after it by another 0.14 ns, so such a
# gate drives its loads through one buffer beside it.
proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set gate_buffers 0
foreach gate [expr { [info exists ::env(VFB_CLOCK_GATE_BUFFER)] ? [$block getInsts] : {} }] {
  if { [[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set net [[$gate getFirstOutput] getNet]
  if { $net eq "NULL" || [llength [clock_loads $net]] < 2 } {
    continue
  }
  set pins {}
  foreach iterm [clock_loads $net] {
    lappend pins [get_pins [$iterm getName]]
  }
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell $::env(VFB_CLOCK_GATE_BUFFER) -net [get_nets [$net getName]] \
    -load_pins $pins -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
    -buffer_name clkgate_$gate_buffers
  incr gate_buffers
}
utl::info FLW 960 "$gate_buffers clock gates given a buffer"

# delay buffers after the gate buffers
# Branches that are not behind a buffered gate, such as free-running registers, now
# arrive late against the rest. While a clock's latest sink is behind a delay buffer,
# and taking that buffer out makes the clock's latest arrival earlier, it goes.
proc clock_loads_of { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set output [[$iterm getInst] getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc latest { sinks } {
  set high -1e9
  foreach iterm $sinks {
    set high [expr { max($high, [get_property [get_pins [$iterm getName]] arrival_max_rise]) }]
  }
  return $high
}

set delay_removed 0
foreach clock [expr { $gate_buffers > 0 ? [all_clocks] : {} }] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  if { $port eq "NULL" } {
    continue
  }
  set root [$port getNet]
  while { 1 } {
    estimate_parasitics -placement
    set sinks [clock_sinks $root]
    set last ""
    set high -1e9
    foreach iterm $sinks {
      set rise [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if { $rise > $high } {
        set high $rise
        set last $iterm
      }
    }
    set candidate "NULL"
    set net [$last getNet]
    while { $candidate eq "NULL" } {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      if { [string match delaybuf_* [$inst getName]] } {
        set candidate $inst
      }
      set inputs [clock_loads_of $inst]
      if { [llength $inputs] == 0 } {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if { $candidate eq "NULL" } {
      break
    }
    set behind [clock_sinks [[$candidate getFirstOutput] getNet]]
    set others {}
    foreach iterm $sinks {
      if { [lsearch -exact $behind $iterm] < 0 } {
        lappend others $iterm
      }
    }
    set input [get_property [get_pins [[lindex [clock_loads_of $candidate] 0] getName]] arrival_max_rise]
    set output [get_property [get_pins [[$candidate getFirstOutput] getName]] arrival_max_rise]
    set parent [[lindex [clock_loads_of $candidate] 0] getNet]
    set merged [expr { [llength [clock_loads $parent]] - 1
                       + [llength [clock_loads [[$candidate getFirstOutput] getNet]]] }]
    if { [llength $others] == 0 || $merged > 8
         || $high - max([latest $others], $high - ($output - $input)) < 0.01 } {
      break
    }
    remove_buffers [get_cells [$candidate getName]]
    incr delay_removed
  }
}
utl::info FLW 961 "$delay_removed delay buffers removed after the gate buffers"

# port-register branches
if { [info exists ::env(VFB_PORT_TEST_PINS)] } {
  source $::env(VFB_SCRIPTS)/port_branches.tcl
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
