source $::env(VFB_SCRIPTS)/checks.tcl

# Chains are stitched by location once the flops are placed. Each chain holds
# flops of one clock only, falling-edge flops first, and never ends on the first
# stage of a synchronizer.
set block [ord::get_db_block]

# A flop's clock is found by walking its clock net back through buffers,
# inverters and clock gates to a port; each inverter flips the edge.
proc clock_of { iterm } {
  set edge rise
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 960 "[[$iterm getInst] getName] has an open clock pin"
    }
    if { [llength [$net getBTerms]] } {
      return [list [[lindex [$net getBTerms] 0] getName] $edge]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      utl::error FLW 961 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq $::env(CLOCK_GATE_CELL) } {
      set iterm [$inst findITerm CLK]
    } elseif { [string match sg13g2_buf_* $master] } {
      set iterm [$inst findITerm A]
    } elseif { [string match sg13g2_inv_* $master] } {
      set iterm [$inst findITerm A]
      set edge [expr { $edge eq "rise" ? "fall" : "rise" }]
    } else {
      utl::error FLW 962 "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ports_of { name } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index] } {
      lappend ports $index $bterm
    }
  }
  return [dict create {*}[lsort -stride 2 -integer -index 0 $ports]]
}

# flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lassign [clock_of [$inst findITerm CLK]] clock edge
    dict lappend flops $clock [list $inst $edge]
  }
}
set scan_in [ports_of scan_in]
set scan_out [ports_of scan_out]
set chains $::env(VFB_SCAN_CHAINS)

# chains per clock: enough for the length limit, the rest by flop count
set limit $::env(SCAN_CHAIN_MAX_FLOPS)
set share [dict create]
set used 0
foreach clock [dict keys $flops] {
  set count [llength [dict get $flops $clock]]
  dict set share $clock [expr { ($count + $limit - 1) / $limit }]
  incr used [dict get $share $clock]
}
if { $used > $chains } {
  utl::error FLW 963 "$used chains are needed for at most $limit flops each, $chains exist"
}
while { $used < $chains } {
  set longest ""
  foreach clock [dict keys $share] {
    set length [expr { double([llength [dict get $flops $clock]]) / [dict get $share $clock] }]
    if { $longest eq "" || $length > $best } {
      set longest $clock
      set best $length
    }
  }
  dict incr share $longest
  incr used
}

# Within a clock the flops are cut into strips across the port edge, one per chain.
# Each chain runs away from the edge along one half of its strip and back along the
# other, so that both its ends lie near the ports.
set die [$block getDieArea]
set first_port [lindex [dict values $scan_in] 0]
set port_box [$first_port getBBox]
set across_x [expr { [$port_box yMin] == [$die yMin] || [$port_box yMax] == [$die yMax] }]
set along [expr { $across_x ? 0 : 1 }]
set away [expr { 1 - $along }]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-14s %-5s %6s  %s" chain clock edges flops "first / last"]
set chain 0
foreach clock [lsort [dict keys $flops]] {
  set members {}
  foreach entry [dict get $flops $clock] {
    lassign $entry inst edge
    lappend members [list $inst $edge {*}[center $inst]]
  }
  set members [lsort -integer -index [expr { 2 + $along }] $members]
  set count [llength $members]
  set strips [dict get $share $clock]
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set part [lrange $members [expr { $strip * $count / $strips }] \
      [expr { ($strip + 1) * $count / $strips - 1 }]]
    set half [expr { [llength $part] / 2 }]
    set part [lsort -integer -index [expr { 2 + $along }] $part]
    set outward [lsort -integer -index [expr { 2 + $away }] [lrange $part 0 [expr { $half - 1 }]]]
    set inward [lsort -integer -decreasing -index [expr { 2 + $away }] [lrange $part $half end]]
    set order [concat $outward $inward]

    # falling-edge flops lead, so that each flop keeps its own bit
    set order [concat [lsearch -all -inline -index 1 $order fall] \
      [lsearch -all -inline -index 1 $order rise]]

    # a synchronizer's first stage must not be last
    set last [expr { [llength $order] - 1 }]
    for { set index $last } { $index >= 0 } { incr index -1 } {
      if { ![string match *stage1_q* [[lindex $order $index 0] getName]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 964 "chain $chain holds synchronizer first stages only"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # stitch
    set previous [[dict get $scan_in $chain] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block scan_in_$chain]
      [dict get $scan_in $chain] connect $previous
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set port [dict get $scan_out $chain]
    $port disconnect
    $port connect $previous

    set edges [lsort -unique [lmap entry $order { lindex $entry 1 }]]
    puts $report [format "%-6d %-14s %-5s %6d  %s / %s" $chain $clock [join $edges ,] \
      [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr chain
  }
}
close $report

# tie cells left without loads
set tie_cell [lindex $::env(VFB_TIE_LOW) 0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $tie_cell } {
    set net [[$inst findITerm [lindex $::env(VFB_TIE_LOW) 1]] getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]) } {
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}
utl::info FLW 965 "$chain scan chains stitched, see scan_chains.txt"

check_constraints scan
read_sdc $::env(VFB_SDC_FILE)
