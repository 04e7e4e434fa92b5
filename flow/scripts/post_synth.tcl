# Synthesis ties the test pins low, because only the top module of the netlist has
# the test ports. Here the clock gates' SCE go to test_mode and the scan flops' SCE
# to scan_en.
proc join_tied_pin { pattern pin port } {
  set block [ord::get_db_block]
  set target [[$block findBTerm $port] getNet]
  set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
  set joined 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 901 "[$inst getName]/$pin is unconnected"
    }
    if { $net eq $target } {
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [[$candidate getInst] getMaster]
      }
    }
    if { $driver eq "" || [$driver getName] ne $tie_cell } {
      utl::error FLW 902 "[$inst getName]/$pin is driven by neither $port nor a tie-low"
    }
    $iterm disconnect
    $iterm connect $target
    incr joined
  }
  utl::info FLW 903 "$joined $pattern $pin pins joined to $port"
}

join_tied_pin $::env(CLOCK_GATE_CELL) SCE test_mode
join_tied_pin sg13g2_sdf* SCE scan_en

# cell counts, buffers apart
set block [ord::get_db_block]
set kinds {macro buffer flop clock_gate tie logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set to_um [expr { 1.0 / [$block getDbUnitsPerMicron] }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match sg13g2_buf_* $name] } {
    set kind buffer
  } elseif { [regexp {^sg13g2_s?dfr} $name] } {
    set kind flop
  } elseif { $name eq $::env(CLOCK_GATE_CELL) } {
    set kind clock_gate
  } elseif { [string match sg13g2_tie* $name] } {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr { $area($kind) + [$master getWidth] * $to_um * [$master getHeight] * $to_um }]
}

set report [open $::env(REPORTS_DIR)/synth_cells.json w]
set fields {}
foreach kind $kinds {
  lappend fields "  \"$kind\": {\"count\": $count($kind), \"area_um2\": [format %.1f $area($kind)]}"
}
puts $report "{\n[join $fields ",\n"]\n}"
close $report

set logic_cells [expr { $count(logic) + $count(flop) + $count(clock_gate) + $count(tie) }]
utl::info FLW 904 "synthesis: $logic_cells logic cells (flops $count(flop), clock gates\
  $count(clock_gate)), $count(buffer) buffers, $count(macro) macros"
