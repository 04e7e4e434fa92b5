proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names eq {} } {
    utl::error FLW 910 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc check_all_ports_listed { names } {
  set listed [dict create]
  foreach name $names {
    if { [dict exists $listed $name] } {
      utl::error FLW 911 "port $name is listed twice"
    }
    dict set listed $name 1
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" && ![dict exists $listed [$bterm getName]] } {
      utl::error FLW 912 "port [$bterm getName] has no place"
    }
  }
}

# Pins go on the tracks of the edge's crossing layer (Metal2 on south and north
# edges, Metal3 on west and east ones), evenly spread from `from` to `to` um.
proc place_row { names edge from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if { $edge in {south north} } {
    set layer Metal2
    set pitch 0.48
    set size {0.2 0.8}
  } else {
    set layer Metal3
    set pitch 0.42
    set size {0.8 0.2}
  }
  set count [llength $names]
  set step [expr { ($to - $from) / double($count) }]
  if { $step < 2 * $pitch } {
    utl::error FLW 913 "$count pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr { round(($from + ($index + 0.5) * $step) / $pitch) * $pitch }]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
      west { set location [list 0 $along] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
