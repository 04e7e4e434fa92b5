# designed parts of the top's clock trees, shared by the steps before and after the builder

set ::vfb_clock_step_um 300
set ::vfb_clock_buffer sg13g2_buf_16

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    utl::error FLW 974 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed shape"
  }
  return [list $x $y]
}

proc clock_net { name } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    utl::error FLW 975 "clock net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# A buffer that takes `net` at (x, y) and drives a new net, which is returned.
proc clock_buffer { net x y name { master "" } } {
  set block [ord::get_db_block]
  if { $master eq "" } {
    set master $::vfb_clock_buffer
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 976 "instance $name exists already"
  }
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { min(max(round($x) - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max(round($y) - $height / 2, [$core yMin]), [$core yMax] - $height) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [clock_net ${name}_net]
  [$inst findITerm X] connect $out
  return $out
}

# Buffers along a Manhattan path from the driver at `from` through `points`, one at most
# every 300 um and the last at the path's end. Returns the last buffer's output net.
proc clock_route { net from points prefix } {
  set path [concat [list $from] $points]
  set length 0
  for { set i 1 } { $i < [llength $path] } { incr i } {
    lassign [lindex $path [expr { $i - 1 }]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  set step [ord::microns_to_dbu $::vfb_clock_step_um]
  set count [expr { max(1, int(ceil(double($length) / $step))) }]
  for { set k 1 } { $k <= $count } { incr k } {
    set distance [expr { double($length) * $k / $count }]
    for { set i 1 } { $i < [llength $path] } { incr i } {
      lassign [lindex $path [expr { $i - 1 }]] x0 y0
      lassign [lindex $path $i] x1 y1
      set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $distance <= $leg || $i == [llength $path] - 1 } {
        set fraction [expr { $leg > 0 ? min(1.0, $distance / $leg) : 1.0 }]
        set x [expr { $x0 + ($x1 - $x0) * $fraction }]
        set y [expr { $y0 + ($y1 - $y0) * $fraction }]
        break
      }
      set distance [expr { $distance - $leg }]
    }
    set net [clock_buffer $net $x $y ${prefix}_$k]
  }
  return $net
}

# spine from a clock pin on the south edge, straight north and then across to `to`
proc spine_from_port { port to prefix } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [[$block getCoreArea] yMin] + [ord::microns_to_dbu 5] }]
  lassign $to to_x to_y
  set to_y [expr { $to_y - [ord::microns_to_dbu 8] }]
  set net [clock_buffer [$bterm getNet] $x $y ${prefix}_0]
  return [clock_route $net [list $x $y] [list [list $x $to_y] [list $to_x $to_y]] $prefix]
}

# The partitions' clock insertion at the slow corner, rising, from their Liberty view.
proc partition_insertion { pin } {
  set view ""
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if { [string match *vfb_subaperture_slow.lib $lib] } {
      set view $lib
    }
  }
  if { $view eq "" } {
    utl::error FLW 977 "no slow view of vfb_subaperture among ADDITIONAL_SLOW_LIBS"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 978 "pin $pin not in $view"
  }
  set end [string first "pin(" $text [expr { $start + 5 }]]
  set body [string range $text $start [expr { $end < 0 ? "end" : $end }]]
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
          $body -> insertion] } {
    utl::error FLW 979 "no rising max_clock_tree_path for $pin in $view"
  }
  return $insertion
}

# A designed H-tree from a root gate to the partitions' pins of one clock: a buffer
# beside the gate, a trunk north to the tree band below the partition row, arms east and
# west to the midpoints of the two partition pairs, and from there to each pin. Equal
# paths follow from the row's symmetry about the root point.
proc partition_tree { gate pins prefix } {
  set gclk [[$gate findITerm GCLK] getNet]
  lassign [iterm_xy [$gate findITerm GCLK]] root_x root_y
  set points {}
  foreach pin $pins {
    lappend points [concat [iterm_xy $pin] [list $pin]]
  }
  set points [lsort -integer -index 0 $points]
  if { [llength $points] != 4 } {
    utl::error FLW 980 "$prefix: [llength $points] partition pins, not 4"
  }
  set band_y [expr { [lindex [lsort -integer -index 1 $points] 0 1] - [ord::microns_to_dbu 40] }]
  set start_y [expr { $root_y + [ord::microns_to_dbu 8] }]
  set net [clock_buffer $gclk $root_x $start_y ${prefix}_root]
  set hub [clock_route $net [list $root_x $start_y] [list [list $root_x $band_y]] ${prefix}_trunk]
  foreach side {west east} pair [list [lrange $points 0 1] [lrange $points 2 3]] {
    set pair_x [expr { ([lindex $pair 0 0] + [lindex $pair 1 0]) / 2 }]
    set arm [clock_route $hub [list $root_x $band_y] [list [list $pair_x $band_y]] ${prefix}_$side]
    foreach point $pair index {0 1} {
      lassign $point x y pin
      set leaf [clock_route $arm [list $pair_x $band_y] [list [list $x $band_y]] \
        ${prefix}_${side}_$index]
      $pin connect $leaf
    }
  }
  return [$gate findITerm GCLK]
}

# clock sinks that are balanced: register clock pins, and partition clock pins counted
# with their insertion
proc register_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*df* $master] } {
      set iterm [$inst findITerm CLK]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A sink's group is led by the topmost buffer below its nearest clock gate, spine, pin or
# balancing chain: delay added ahead of that buffer moves the group and the gates below it.
proc clock_group { iterm } {
  set root $iterm
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return $root
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]]
         || [string match clkspine_* [$inst getName]]
         || [string match clkbal_* [$inst getName]] } {
      return $root
    }
    set root [$inst findITerm A]
    set net [$root getNet]
  }
}

# leads of the groups above a lead, through the clock gates that it hangs from
proc clock_ancestors { lead } {
  set ancestors {}
  while { 1 } {
    set driver [net_driver [$lead getNet]]
    if { $driver eq "NULL" } {
      return $ancestors
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if { $input eq "NULL" } {
      set input [$gate findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return $ancestors
    }
    set lead [clock_group $input]
    lappend ancestors [$lead getName]
  }
}

# the clock port that a clock pin hangs from, and whether an inverter lies between
proc clock_source { iterm } {
  set net [$iterm getNet]
  set inverted 0
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    if { [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    set input "NULL"
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if { $candidate ne "NULL" } {
        set input $candidate
        break
      }
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list "" $inverted]
    }
    set net [$input getNet]
  }
}

proc sink_arrival { iterm } {
  set pin [get_pins -quiet [$iterm getName]]
  if { [llength $pin] != 1 } {
    utl::error FLW 981 "clock pin [$iterm getName] not in the timing graph"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20 } {
    utl::error FLW 982 "clock pin [$iterm getName] has no arrival"
  }
  return $arrival
}

# mean arrival of every group at the slow corner, keyed by the group's lead pin
proc clock_groups { partition_pins } {
  set groups [dict create]
  set sinks {}
  foreach iterm [register_clock_pins] {
    lappend sinks [list $iterm 0.0]
  }
  foreach entry $partition_pins {
    lappend sinks $entry
  }
  foreach entry $sinks {
    lassign $entry iterm offset
    # Falling-edge registers are timed half a period on, and are left as they are.
    lassign [clock_source $iterm] clock inverted
    if { $inverted || $clock eq "" } {
      continue
    }
    set lead [clock_group $iterm]
    set key [$lead getName]
    if { ![dict exists $groups $key] } {
      dict set groups $key [dict create lead $lead clock $clock count 0 sum 0.0 \
        low 1e9 high -1e9]
    }
    set arrival [expr { [sink_arrival $iterm] + $offset }]
    dict with groups $key {
      incr count
      set sum [expr { $sum + $arrival }]
      set low [expr { min($low, $arrival) }]
      set high [expr { max($high, $arrival) }]
    }
  }
  return $groups
}

# Chains of buffers ahead of each group's lead raise every group of a clock to the
# latest one's mean arrival. Each round measures the delay that a stage gave the round
# before, so the chains end within a stage of the target.
proc balance_clock_groups { partition_pins rounds } {
  set block [ord::get_db_block]
  set stage_delay 0.12
  set added [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set groups [clock_groups $partition_pins]
    set targets [dict create]
    dict for {key group} $groups {
      set clock [dict get $group clock]
      set mean [expr { [dict get $group sum] / [dict get $group count] }]
      if { ![dict exists $targets $clock] || $mean > [dict get $targets $clock] } {
        dict set targets $clock $mean
      }
    }

    # the delay a stage gave, from the groups that got a chain in the round before
    set gained 0.0
    set stages 0
    dict for {key group} $groups {
      if { [dict exists $added $key] } {
        lassign [dict get $added $key] count before
        set mean [expr { [dict get $group sum] / [dict get $group count] }]
        set gained [expr { $gained + $mean - $before }]
        incr stages $count
      }
    }
    if { $stages > 0 && $gained > 0 } {
      set stage_delay [expr { $gained / $stages }]
    }
    set added [dict create]

    # Groups behind a clock gate move with the chains above the gate, so leads are taken
    # from the root down and each deficit counts what was added above it in this round.
    set order {}
    dict for {key group} $groups {
      set ancestors [clock_ancestors [dict get $group lead]]
      dict set groups $key ancestors $ancestors
      lappend order [list $key [llength $ancestors]]
    }
    # the latest mean among a group and the groups behind gates below it, which a chain
    # at the group's lead must not push past the target
    dict for {key group} $groups {
      dict set groups $key latest [expr { [dict get $group sum] / [dict get $group count] }]
    }
    dict for {key group} $groups {
      set mean [dict get $group latest]
      foreach ancestor [dict get $group ancestors] {
        if { [dict exists $groups $ancestor]
             && [dict get $groups $ancestor latest] < $mean } {
          dict set groups $ancestor latest $mean
        }
      }
    }
    set shift [dict create]
    set inserted 0
    set short 0
    foreach entry [lsort -integer -index 1 $order] {
      set key [lindex $entry 0]
      set group [dict get $groups $key]
      set clock [dict get $group clock]
      set mean [expr { [dict get $group sum] / [dict get $group count] }]
      set above 0.0
      foreach ancestor [dict get $group ancestors] {
        if { [dict exists $shift $ancestor] } {
          set above [expr { $above + [dict get $shift $ancestor] }]
        }
      }
      set deficit [expr { [dict get $targets $clock] - $mean - $above }]
      set room [expr { [dict get $targets $clock] - [dict get $group latest] - $above }]
      set count [expr { int(floor(min($deficit, $room) / $stage_delay
                                  + ($round == $rounds ? 0.5 : 0.0))) }]
      if { $deficit > $stage_delay / 2 } {
        incr short
      }
      if { $count < 1 } {
        continue
      }
      set lead [dict get $group lead]
      lassign [iterm_xy $lead] x y
      for { set k 0 } { $k < $count } { incr k } {
        set net [$lead getNet]
        $lead disconnect
        set name clkbal_[incr ::vfb_balance_index]
        set out [clock_buffer $net $x $y $name sg13g2_buf_2]
        $lead connect $out
      }
      dict set added $key [list $count [expr { $mean + $above }]]
      dict set shift $key [expr { $count * $stage_delay }]
      incr inserted $count
    }
    dict for {clock target} $targets {
      set latest ""
      dict for {key group} $groups {
        if { [dict get $group clock] eq $clock
             && abs([dict get $group sum] / [dict get $group count] - $target) < 1e-6 } {
          set latest $key
        }
      }
      utl::info FLW 983 [format "round %d: %s groups aimed at %.3f ns, the mean of %s" \
        $round $clock $target $latest]
    }
    utl::info FLW 984 [format "round %d: %d groups short of their target, %d stages added,\
      %.3f ns a stage" $round $short $inserted $stage_delay]
    if { $inserted == 0 } {
      break
    }
  }
  estimate_parasitics -placement
}

# Inputs bounded by set_max_delay -ignore_clock_latency (resets, the trigger) are not
# timed from the clock's mean, and sign-off leaves their registers out of the port
# registers. They are read from the constraints as the timer holds them.
proc bounded_inputs { written } {
  write_sdc -no_timestamp $written
  set file [open $written]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set names {}
  foreach line [split $text "\n"] {
    if { ![string match set_max_delay* $line] || ![string match *-ignore_clock_latency* $line]
         || ![regexp -- {-from (.*?)( -to | -through |$)} $line -> from] } {
      continue
    }
    foreach {match name} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $from] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc port_register { pin } {
  set cell [get_cells -quiet -of_objects $pin]
  if { [llength $cell] != 1 } {
    return ""
  }
  # the database escapes the brackets of flattened register names
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
  if { $inst eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
    return ""
  }
  return [[$inst findITerm CLK] getName]
}

proc same_clock { path } {
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if { $start_clock in {"" NULL} || $end_clock in {"" NULL} } {
    return ""
  }
  set clock [get_name $start_clock]
  return [expr { $clock eq [get_name $end_clock] ? $clock : "" }]
}

# Port registers as sign-off counts them: registers at the ends of timed paths between
# ports and registers of one clock, as a dict of clock pin to clock. Each input is
# searched alone, so that a register that a bounded input also reaches is still found.
proc port_registers { skip_inputs } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set registers [dict create]
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if { $port_name in $clock_ports || $port_name in $skip_inputs } {
      continue
    }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set clock [same_clock $path]
      set clock_pin [port_register [get_property $path endpoint]]
      if { $clock ne "" && $clock_pin ne "" } {
        dict set registers $clock_pin $clock
      }
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
      set clock [same_clock $path]
      set clock_pin [port_register [get_property $path startpoint]]
      if { $clock ne "" && $clock_pin ne "" } {
        dict set registers $clock_pin $clock
      }
    }
  }
  return $registers
}
