# The constraints are read again by OpenSTA on a copy of the netlist, where a
# query that finds nothing or an endpoint left unconstrained stops the flow.
proc check_constraints { tag } {
  set netlist $::env(OBJECTS_DIR)/check_$tag.v
  set log $::env(REPORTS_DIR)/check_constraints_$tag.log
  write_verilog $netlist
  set ::env(VFB_CHECK_NETLIST) $netlist
  if { [catch { exec sta -no_init -exit $::env(VFB_SCRIPTS)/check_constraints.tcl > $log 2>@1 }] } {
    utl::error FLW 930 "constraints check failed at $tag, see $log"
  }
  utl::info FLW 931 "constraints cover every endpoint at $tag"
}

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Each macro must be fixed, inside the core, on the manufacturing grid, in the
# planned orientation and clear of every other macro's halo.
proc check_macros { orientations halo } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      utl::error FLW 932 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 933 "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid || $y % $grid } {
      utl::error FLW 934 "macro $name is off the manufacturing grid"
    }
    set expected [dict get $orientations [[$inst getMaster] getName]]
    if { [$inst getOrient] ni $expected } {
      utl::error FLW 935 "macro $name is [$inst getOrient], not $expected"
    }
  }
  set keep_out [expr { round($halo * [$block getDbUnitsPerMicron]) }]
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if { $first eq $second } {
        continue
      }
      set b [$second getBBox]
      set gap_x [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) }]
      set gap_y [expr { max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
      set gap [expr { max($gap_x, $gap_y) }]
      if { $gap < 0 } {
        utl::error FLW 936 "macros [$first getName] and [$second getName] overlap"
      }
      if { $gap > 0 && $gap < $keep_out } {
        utl::error FLW 937 "macros [$first getName] and [$second getName] are\
          [format %.2f [to_um $gap]] um apart, inside the halo of $halo um"
      }
    }
  }
  utl::info FLW 938 "[llength $macros] macros placed legally"
}

# Every supply pin of every instance must sit on a supply net, and each supply
# net must pass the grid checker.
proc check_supplies { } {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        if { $open < 10 } {
          utl::warn FLW 939 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if { $open } {
    utl::error FLW 940 "$open supply pins are not connected"
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      set report $::env(REPORTS_DIR)/check_power_grid_[$net getName].txt
      if { [catch { check_power_grid -net [$net getName] -error_file $report } message] } {
        utl::error FLW 941 "supply net [$net getName] fails the grid check: $message"
      }
    }
  }
  utl::info FLW 942 "every supply pin is on a connected grid"
}
