# Sign-off counts every chain's first and last register among its clock's port registers,
# since scan_in and scan_out are timed ports. An end that the stitcher put on a late branch
# (a state macro's read register, u_capture/beat[1]) trades places with the nearest register
# of its chain whose clock arrives within half the limit of the mean. Sourced by
# eco_repair.tcl with tapped_nets in scope.

set chain_block [ord::get_db_block]
set chain_buffer {^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$}

# the buffers and delay cells from a net to a port named like pattern, first to last
proc chain_port_path { net pattern } {
  foreach bterm [$net getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      return [list $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp $::chain_buffer [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } {
        set rest [chain_port_path $output $pattern]
        if { [llength $rest] } {
          return [concat [list $inst] $rest]
        }
      }
    }
  }
  return {}
}

# the scan inputs of scan registers reached from a net through buffers and delay cells
proc chain_scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found $iterm
    } elseif { [regexp $::chain_buffer $master] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[chain_scan_loads $output]
      }
    }
  }
  return $found
}

# a chain's registers in order, from its scan_in port
proc chain_members { index } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" } {
    utl::error FLW 1100 "no port scan_in\[$index\]"
  }
  set members {}
  set net [$port getNet]
  while { 1 } {
    set loads [chain_scan_loads $net]
    if { [llength $loads] == 0 } {
      break
    }
    if { [llength $loads] > 1 } {
      utl::error FLW 1101 "chain $index forks after [llength $members] registers, at [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    lappend members $inst
    if { [llength $members] > 100000 } {
      utl::error FLW 1102 "chain $index does not end"
    }
    set net [[$inst findITerm Q] getNet]
  }
  if { ![llength [chain_port_path $net "scan_out\\\[$index\\\]"]] } {
    utl::error FLW 1103 "chain $index, [llength $members] registers, does not reach scan_out\[$index\]"
  }
  return $members
}

proc chain_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc chain_distance { a b } {
  lassign [chain_center $a] ax ay
  lassign [chain_center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# a buffer or delay cell left without loads goes, and so on up its input
proc chain_prune { net reroute_name } {
  upvar $reroute_name reroute
  set block [ord::get_db_block]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads || $driver eq "" || ![regexp $::chain_buffer [[$driver getMaster] getName]] } {
      dict set reroute $net $net
      return
    }
    set input [[$driver findITerm A] getNet]
    dict unset reroute $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  if { $net ne "NULL" } {
    dict set reroute $net $net
  }
}

# the table that the stitcher wrote, with each chain's ends as they are now
proc chain_table { path rows } {
  set handle [open $path w]
  puts $handle [format "%-6s %-14s %-5s %6s  %s" chain clock edges flops "first / last"]
  foreach row $rows {
    puts $handle [format "%-6d %-14s %-5s %6d  %s / %s" {*}$row]
  }
  close $handle
}

set reach [expr { $::env(VFB_ECO_CHAIN_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron] }]
set chain_limits [dict create]
foreach entry $::env(VFB_ECO_CHAIN_ENDS) {
  lassign [split $entry =] clock limit
  dict set chain_limits $clock [expr { $limit * 1e-9 }]
}

# arrivals at slow in the functional mode, by register
set test_pins [get_ports $::env(VFB_ECO_TEST_PINS)]
set_case_analysis 0 $test_pins
set chain_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set chain_arrival [dict create]
set chain_clock [dict create]
set chain_edge [dict create]
set chain_mean [dict create]
dict for {clock pins} $chain_latencies {
  set times {}
  dict for {pin corners} $pins {
    if { ![dict exists $corners slow] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set chain_arrival $inst [dict get $corners slow]
    dict set chain_clock $inst $clock
    dict set chain_edge $inst [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    lappend times [dict get $corners slow]
  }
  if { [llength $times] } {
    dict set chain_mean $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
}
unset_case_analysis $test_pins

# the stitcher's table gives each chain's clock and edges; its ends are read from the netlist
set chain_rows {}
set handle [open $::env(VFB_ECO_CHAIN_REPORT)]
gets $handle
while { [gets $handle line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend chain_rows [lrange $line 0 3]
  }
}
close $handle

set chain_moves 0
set chain_reroute [dict create]
set written {}
foreach row $chain_rows {
  lassign $row index clock edges count
  set members [chain_members $index]
  if { [llength $members] != $count } {
    utl::error FLW 1104 "chain $index holds [llength $members] registers, the table $count"
  }
  if { [dict exists $chain_limits $clock] && [dict exists $chain_mean $clock] } {
    set limit [dict get $chain_limits $clock]
    set mean [dict get $chain_mean $clock]
    foreach side {first last} {
      set end [expr { $side eq "first" ? [lindex $members 0] : [lindex $members end] }]
      if { ![dict exists $chain_arrival $end] } {
        utl::error FLW 1105 "no clock arrival at [$end getName], $side of chain $index"
      }
      set off [expr { [dict get $chain_arrival $end] - $mean }]
      if { abs($off) <= 0.8 * $limit } {
        continue
      }
      # the wiring the new end takes over: the scan_out path's first buffer that drives
      # nothing else, or the first register's scan input
      if { $side eq "last" } {
        set path [chain_port_path [[$end findITerm Q] getNet] "scan_out\\\[$index\\\]"]
        set head [lindex $path end-1]
        for { set i [expr { [llength $path] - 3 }] } { $i >= 0 } { incr i -1 } {
          set loads 0
          foreach iterm [[[[lindex $path $i] findITerm X] getNet] getITerms] {
            incr loads [$iterm isInputSignal]
          }
          if { $loads != 1 } {
            break
          }
          set head [lindex $path $i]
        }
        set anchor $head
      } else {
        set anchor $end
      }
      set best ""
      foreach candidate [lrange $members 1 end-1] {
        if { ![dict exists $chain_arrival $candidate]
             || [dict get $chain_edge $candidate] ne [dict get $chain_edge $end]
             || [string match *sync* [$candidate getName]]
             || abs([dict get $chain_arrival $candidate] - $mean) > $limit / 2 } {
          continue
        }
        set cost [expr { [chain_distance $candidate $anchor] + [chain_distance $candidate $end] }]
        if { $cost > 2 * $reach } {
          continue
        }
        if { $best eq "" || $cost < $best_cost } {
          set best $candidate
          set best_cost $cost
        }
      }
      if { $best eq "" } {
        utl::warn FLW 1106 [format "chain %d: no register of %s within %.3f ns of the mean and %s um\
          to take the %s place of %s" $index $clock [expr { $limit / 2e-9 }] $::env(VFB_ECO_CHAIN_REACH) \
          $side [$end getName]]
        continue
      }

      # bridge the chosen register's place in the middle
      set position [lsearch -exact $members $best]
      set successor [lindex $members [expr { $position + 1 }]]
      set best_scan [$best findITerm SCD]
      set successor_scan [$successor findITerm SCD]
      set before_net [$best_scan getNet]
      set successor_net [$successor_scan getNet]
      $successor_scan disconnect
      $successor_scan connect $before_net
      dict set chain_reroute $before_net $before_net
      set members [lreplace $members $position $position]
      if { $side eq "last" } {
        set end_net [[$end findITerm Q] getNet]
        set head_input [$head findITerm A]
        set head_net [$head_input getNet]
        $best_scan disconnect
        $best_scan connect $end_net
        set best_net [[$best findITerm Q] getNet]
        $head_input disconnect
        $head_input connect $best_net
        foreach net [list $end_net $head_net $best_net] {
          dict set chain_reroute $net $net
        }
        lappend members $best
      } else {
        set end_scan [$end findITerm SCD]
        set in_net [$end_scan getNet]
        set best_net [[$best findITerm Q] getNet]
        $end_scan disconnect
        $end_scan connect $best_net
        $best_scan disconnect
        $best_scan connect $in_net
        foreach net [list $in_net $best_net] {
          dict set chain_reroute $net $net
        }
        set members [concat [list $best] $members]
      }
      chain_prune $successor_net chain_reroute
      incr chain_moves
      utl::info FLW 1107 [format "chain %d: %s (%+.3f ns from the mean of %s) gives the %s place to %s\
        (%+.3f ns), %.0f um away" $index [$end getName] [expr { $off * 1e9 }] $clock $side \
        [$best getName] [expr { ([dict get $chain_arrival $best] - $mean) * 1e9 }] \
        [expr { [chain_distance $best $end] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
    }
    # the chain as it now stands in the netlist
    set traced [chain_members $index]
    if { $traced ne $members } {
      utl::error FLW 1108 "chain $index does not trace as rewired"
    }
  }
  lappend written [list $index $clock $edges [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
chain_table $::env(REPORTS_DIR)/scan_chains.txt $written
# The rewired nets keep their extracted parasitics until the reroute, so the hold repair
# sees no wire to their new pins. est::estimate_parasitic_net crashed on them in a trial
# session (computeAverageCutResistance), and sign-off judges the rerouted nets.
dict for {key net} $chain_reroute {
  dict set tapped_nets $net $net
}
utl::info FLW 1109 "$chain_moves scan chain ends moved, [dict size $chain_reroute] nets rewired,\
  see scan_chains.txt"
