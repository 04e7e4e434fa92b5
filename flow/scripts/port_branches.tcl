source $::env(VFB_SCRIPTS)/clock_tree.tcl

# Port registers are judged against the mean arrival of their own clock's port
# registers, in the functional and the shift mode apart. After the tree is built each
# group of port registers on one leaf net that stands outside a share of the limit is
# moved: a late group to a buffer of its own that taps the chain above it, an early one
# behind buffers. Where the tap lies above a clock gate that also clocks other registers,
# the gate is cloned for the group (same clock, enable and test inputs), so the branch is
# the group's own and the netlist stays equivalent.
set block [ord::get_db_block]
set ::test_pins [get_ports $::env(VFB_PORT_TEST_PINS)]
set ::branch_share 0.4
set ::shift_period 40.0
set ::tap_cell sg13g2_buf_8
set ::pad_cell sg13g2_buf_2
set ::gate_cell $::env(CLOCK_GATE_CELL)
set ::branch_count 0

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc group_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [sink_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

proc refresh { nets } {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# the chain above a leaf net, one entry per net: the net, its arrival at its driver's
# input, and the clock gates between that net and the leaf
proc chain_above { net } {
  set chain {}
  set gates {}
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      break
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq $::gate_cell } {
      set input [$inst findITerm CLK]
      set gates [linsert $gates 0 $inst]
    } elseif { [string match sg13g2_buf_* $master] } {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    lappend chain [list $net [sink_arrival $input] $gates]
  }
  return $chain
}

proc clone_gate { gate clock_net name } {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL" } {
      [$clone findITerm $pin] connect [$iterm getNet]
    }
  }
  [$clone findITerm CLK] connect $clock_net
  set out [clock_net ${name}_clk]
  [$clone findITerm GCLK] connect $out
  return [list $clone $out]
}

# buffers and clock gates left without loads by a move go, up the chain
proc prune { net } {
  while { [llength [clock_loads $net]] == 0 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master ne $::gate_cell && ![string match sg13g2_buf_* $master] } {
      return
    }
    set input [$inst findITerm [expr { $master eq $::gate_cell ? "CLK" : "A" }]]
    set above [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# a late group moves to a tap above it, through clones of the gates in between
proc tap_group { iterms target } {
  set leaf [[lindex $iterms 0] getNet]
  set choice ""
  foreach entry [chain_above $leaf] {
    lassign $entry net arrival gates
    if { $arrival > $target - 0.25 || [llength [clock_loads $net]] >= 8 } {
      continue
    }
    set choice $entry
    break
  }
  if { $choice eq "" } {
    return 0
  }
  lassign $choice net arrival gates
  lassign [centroid $iterms] x y
  set touched [list $net]
  foreach gate $gates {
    set name portgate_$::branch_count
    lassign [clone_gate $gate $net $name] clone net
    $clone setLocation [expr { $x - [[$clone getMaster] getWidth] / 2 }] $y
    $clone setPlacementStatus PLACED
    lappend touched $net
    incr ::branch_count
  }
  if { [llength $gates] == 0 } {
    set net [clock_buffer $net $x $y portbuf_$::branch_count $::tap_cell]
    lappend touched $net
    incr ::branch_count
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  prune $leaf
  refresh $touched
  return 1
}

# an early group waits behind buffers on a leaf of its own
proc pad_group { iterms target margin } {
  lassign [centroid $iterms] x y
  set stages 0
  while { [group_arrival $iterms] < $target - $margin / 2 && $stages < 16 } {
    set net [[lindex $iterms 0] getNet]
    set out [clock_buffer $net $x $y portpad_$::branch_count $::pad_cell]
    incr ::branch_count
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    refresh [list $net $out]
    incr stages
  }
  return $stages
}

foreach {mode test_value} {func 0 shift 1} {
  set_case_analysis $test_value $::test_pins
  if { $mode eq "func" } {
    set skip [bounded_inputs $::env(OBJECTS_DIR)/port_branches.sdc]
  } else {
    set skip $::env(VFB_PORT_TEST_PINS)
  }
  set registers [port_registers $skip]
  set by_clock [dict create]
  dict for {name clock} $registers {
    set iterm [$block findITerm $name]
    lassign [clock_source $iterm] source inverted
    if { !$inverted } {
      dict lappend by_clock $clock $iterm
    }
  }

  dict for {clock iterms} $by_clock {
    set period [expr { $mode eq "shift" ? $::shift_period : [get_property [get_clocks $clock] period] }]
    set margin [expr { $::branch_share * max(0.03 * $period, 0.5) }]
    for { set round 1 } { $round <= 3 } { incr round } {
      set mean [group_arrival $iterms]
      set groups [dict create]
      foreach iterm $iterms {
        set deviation [expr { [sink_arrival $iterm] - $mean }]
        if { abs($deviation) > $margin } {
          dict lappend groups [list [[$iterm getNet] getName] [expr { $deviation > 0 }]] $iterm
        }
      }
      if { [dict size $groups] == 0 } {
        break
      }
      set tapped 0
      set padded 0
      set left 0
      dict for {key members} $groups {
        if { [lindex $key 1] } {
          if { [tap_group $members $mean] } {
            incr tapped
          } else {
            incr left
          }
        }
      }
      estimate_parasitics -placement
      set mean [group_arrival $iterms]
      set early [dict create]
      foreach iterm $iterms {
        if { [sink_arrival $iterm] < $mean - $margin } {
          dict lappend early [[$iterm getNet] getName] $iterm
        }
      }
      dict for {net_name members} $early {
        if { [pad_group $members $mean $margin] } {
          incr padded
        }
      }
      estimate_parasitics -placement
      utl::info FLW 962 [format "%s %s round %d: mean %.3f ns, %d groups tapped earlier, %d padded,\
        %d late groups with no tap" $mode $clock $round $mean $tapped $padded $left]
    }
    set mean [group_arrival $iterms]
    set worst 0.0
    foreach iterm $iterms {
      set deviation [expr { [sink_arrival $iterm] - $mean }]
      if { abs($deviation) > abs($worst) } {
        set worst $deviation
      }
    }
    utl::info FLW 963 [format "%s %s: %d port registers, mean %.3f ns, worst %+.3f ns, margin %.3f ns" \
      $mode $clock [llength $iterms] $mean $worst $margin]
  }
  unset_case_analysis $::test_pins
}
utl::info FLW 964 "$::branch_count cells added for port-register branches"
