source $::env(SCRIPTS_DIR)/load.tcl
set stage_sdc [expr { [info exists ::env(VFB_STAGE_SDC)] ? $::env(VFB_STAGE_SDC) : "$::env(VFB_STAGE).sdc" }]
load_design $::env(VFB_STAGE).odb $stage_sdc
set_propagated_clock [all_clocks]
if { [file exists $::env(RESULTS_DIR)/$::env(VFB_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(VFB_STAGE).spef
} else {
  estimate_parasitics -placement
}

# Late arrivals are read with one corner loaded, so that they are that corner's own.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 983 "clock levels need exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set block [ord::get_db_block]

proc pin_of { iterm } {
  set pin [get_pins -quiet [$iterm getName]]
  if { [llength $pin] != 1 } {
    utl::error FLW 984 "clock pin [$iterm getName] not found in the timing graph"
  }
  return $pin
}

proc arrival { iterm edge } {
  set value [get_property [pin_of $iterm] arrival_max_$edge]
  if { $value eq "" || abs($value) > 1e6 } {
    utl::error FLW 985 "clock pin [$iterm getName] has no $edge arrival"
  }
  return $value
}

proc location { object } {
  if { [string match *_p_odb__dbBTerm $object] } {
    return [$object getFirstPinLocation]
  }
  return [$object getAvgXY]
}

proc distance { from to } {
  lassign [location $from] found_from from_x from_y
  lassign [location $to] found_to to_x to_y
  if { !$found_from || !$found_to } {
    return 0.0
  }
  return [ord::dbu_to_microns [expr { abs($from_x - $to_x) + abs($from_y - $to_y) }]]
}

# tree cells by kind, found once per master
set kinds [dict create]
proc kind_of { inst } {
  global kinds
  set master [[$inst getMaster] getName]
  if { [string match delaybuf_* [$inst getName]] || [string match */delaybuf_* [$inst getName]] } {
    return delay
  }
  if { ![dict exists $kinds $master] } {
    set cell [get_cells -quiet [$inst getName]]
    set kind sink
    if { [$inst isBlock] || [llength $cell] != 1 } {
      set kind sink
    } elseif { [get_property $cell is_clock_gate] } {
      set kind gate
    } elseif { [get_property $cell is_buffer] } {
      set kind buffer
    } elseif { [get_property $cell is_inverter] } {
      set kind inverter
    } else {
      set kind other
    }
    dict set kinds $master $kind
  }
  return [dict get $kinds $master]
}

set out [open $::env(REPORTS_DIR)/clock_levels_$::env(VFB_STAGE)_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_full_name [get_property $clock sources]]
  set bterm [$block findBTerm $source]
  if { $bterm eq "NULL" } {
    utl::error FLW 986 "clock $name has no port $source"
  }
  lassign [$clock waveform] rise_edge fall_edge
  set rise_edge [sta::time_sta_ui $rise_edge]
  set fall_edge [sta::time_sta_ui $fall_edge]

  # walk the tree from the port, one net at a time
  set sinks {}
  set levels [dict create]
  set others 0
  set pending [list [list [$bterm getNet] $bterm 0 {}]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net driver depth path
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr fanout
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      set wire [distance $driver $iterm]
      if { $kind eq "sink" || [get_property [pin_of $iterm] is_register_clock] && $kind eq "other" } {
        lappend sinks [list $iterm $depth $path $wire]
        continue
      }
      if { $kind eq "other" } {
        incr others
        continue
      }
      set output [$inst getFirstOutput]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set input_arrival [arrival $iterm rise]
      set output_arrival [arrival $output rise]
      set driver_arrival [expr { $depth == 0 ? $rise_edge : [arrival $driver rise] }]
      set output_fanout 0
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr output_fanout
        }
      }
      dict lappend levels [expr { $depth + 1 }] [list $kind [[$inst getMaster] getName] $wire \
        [expr { $input_arrival - $driver_arrival }] [expr { $output_arrival - $input_arrival }] \
        $output_fanout]
      lappend pending [list [$output getNet] $output [expr { $depth + 1 }] [concat $path [list $output]]]
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 987 "clock $name reaches no sink"
  }

  # latency at the sinks, rising and falling
  set rise_total 0.0
  set fall_total 0.0
  set rise_low 1e9
  set rise_high -1e9
  set fall_low 1e9
  set fall_high -1e9
  set latest {}
  set depths [dict create]
  foreach sink $sinks {
    lassign $sink iterm depth path wire
    set rise [expr { [arrival $iterm rise] - $rise_edge }]
    set fall [expr { [arrival $iterm fall] - $fall_edge }]
    set rise_total [expr { $rise_total + $rise }]
    set fall_total [expr { $fall_total + $fall }]
    set rise_low [expr { min($rise_low, $rise) }]
    set fall_low [expr { min($fall_low, $fall) }]
    set fall_high [expr { max($fall_high, $fall) }]
    if { $rise > $rise_high } {
      set rise_high $rise
      set latest $sink
    }
    dict lappend depths $depth $rise
  }
  set count [llength $sinks]
  utl::info FLW 988 [format "clock %s at %s: %d sinks, rise min %.3f mean %.3f max %.3f ns,\
    fall min %.3f mean %.3f max %.3f ns, %d cells deep at most" $name $corner $count \
    $rise_low [expr { $rise_total / $count }] $rise_high \
    $fall_low [expr { $fall_total / $count }] $fall_high [lindex [lsort -integer [dict keys $depths]] end]]

  puts $out "clock $name, corner $corner, $count sinks, $others other clock loads"
  puts $out [format "latency rise min %.3f mean %.3f max %.3f ns, fall min %.3f mean %.3f max %.3f ns" \
    $rise_low [expr { $rise_total / $count }] $rise_high \
    $fall_low [expr { $fall_total / $count }] $fall_high]

  # sinks by depth
  puts $out "\ncells to sink  sinks  rise min   mean    max"
  foreach depth [lsort -integer [dict keys $depths]] {
    set values [dict get $depths $depth]
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    puts $out [format "%13d %6d %9.3f %6.3f %6.3f" $depth [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
  }

  # tree cells by level
  puts $out "\nlevel  cells  kinds                               wire um mean/max  wire ns max  cell ns mean/max  fanout max"
  foreach level [lsort -integer [dict keys $levels]] {
    set cells [dict get $levels $level]
    set by_kind [dict create]
    set wire_sum 0.0
    set wire_max 0.0
    set wire_delay_max 0.0
    set cell_sum 0.0
    set cell_max 0.0
    set fanout_max 0
    foreach cell $cells {
      lassign $cell kind master wire wire_delay cell_delay fanout
      dict incr by_kind "$kind:[string map {sg13g2_ {}} $master]"
      set wire_sum [expr { $wire_sum + $wire }]
      set wire_max [expr { max($wire_max, $wire) }]
      set wire_delay_max [expr { max($wire_delay_max, $wire_delay) }]
      set cell_sum [expr { $cell_sum + $cell_delay }]
      set cell_max [expr { max($cell_max, $cell_delay) }]
      set fanout_max [expr { max($fanout_max, $fanout) }]
    }
    set summary {}
    dict for {kind number} $by_kind {
      lappend summary "$number $kind"
    }
    set number [llength $cells]
    puts $out [format "%5d %6d  %-35s %7.1f / %6.1f %11.3f %8.3f / %6.3f %10d" $level $number \
      [join $summary {, }] [expr { $wire_sum / $number }] $wire_max $wire_delay_max \
      [expr { $cell_sum / $number }] $cell_max $fanout_max]
  }

  # clock gates, with the sinks behind each
  set gates [dict create]
  foreach sink $sinks {
    lassign $sink iterm depth path wire
    set rise [expr { [arrival $iterm rise] - $rise_edge }]
    foreach output $path {
      if { [kind_of [$output getInst]] eq "gate" } {
        dict lappend gates $output $rise
      }
    }
  }
  puts $out "\ngate                                      input ns  output ns  sinks  rise min   mean    max"
  foreach output [dict keys $gates] {
    set values [dict get $gates $output]
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    set inst [$output getInst]
    set input "NULL"
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [get_property [pin_of $candidate] is_clock] } {
        set input $candidate
      }
    }
    if { $input eq "NULL" } {
      utl::error FLW 990 "clock gate [$inst getName] has no clock input"
    }
    puts $out [format "%-41s %8.3f %10.3f %6d %9.3f %6.3f %6.3f" [$inst getName] [arrival $input rise] \
      [arrival $output rise] [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
  }

  # the latest sink at each depth, with its path
  foreach depth [lsort -integer [dict keys $depths]] {
    set latest_rise -1e9
    foreach sink $sinks {
      if { [lindex $sink 1] == $depth } {
        set rise [arrival [lindex $sink 0] rise]
        if { $rise > $latest_rise } {
          set latest_rise $rise
          set latest $sink
        }
      }
    }
    lassign $latest iterm depth path wire
    puts $out "\nlatest sink $depth cells deep [$iterm getName], rise [format %.3f [expr { $latest_rise - $rise_edge }]] ns"
    puts $out "cell                                      master               kind      fanout  wire um  arrival  slew"
    set previous $bterm
    foreach output $path {
      set inst [$output getInst]
      set input "NULL"
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] eq [$previous getNet] } {
          set input $candidate
        }
      }
      set fanout 0
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr fanout
        }
      }
      puts $out [format "%-41s %-20s %-8s %6d %8.1f %8.3f %5.3f" [$inst getName] [[$inst getMaster] getName] \
        [kind_of $inst] $fanout [expr { $input eq "NULL" ? 0.0 : [distance $previous $input] }] \
        [arrival $output rise] [get_property [pin_of $output] slew_max_rise]]
      set previous $output
    }
    puts $out [format "%-41s %-20s %-8s %6s %8.1f %8.3f %5.3f" [$iterm getName] \
      [[[$iterm getInst] getMaster] getName] sink "" $wire [arrival $iterm rise] \
      [get_property [pin_of $iterm] slew_max_rise]]
  }
  puts $out ""
}
close $out
utl::info FLW 989 "clock levels in clock_levels_$::env(VFB_STAGE)_$corner.txt"
