proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "$name is not set"
  }
  return $default
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

set database [need_file [setting GRID_DATABASE]]
set level [setting GRID_LEVEL]
set power_file [need_file [setting GRID_POWER]]
set scale [setting GRID_SCALE 1.0]
set supply [setting GRID_SUPPLY_V 1.2]
set out [setting GRID_OUT]
set currents [setting GRID_CURRENTS 0]
file mkdir $out
set summary [open [file join $out summary.txt] w]

proc record { key value } {
  puts $::summary "$key $value"
  flush $::summary
  puts [format "%-28s %s" $key $value]
}

# layout
# wire and via resistance come from the technology LEF in the database, because no
# layer settings are read
read_db $database
set block [ord::get_db_block]
record level $level

# supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "no $name net"
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ni {NONE UNPLACED} } {
        incr pins
      }
    }
  }
  record supply_pins_$name $pins
  if { !$pins } {
    error "$name has no placed block pins to feed it"
  }
}

# instance power
# no Liberty is read in this session, because PDNSim adds its own power of every
# Liberty cell to the power set here, and the timer's names carry no escapes while the
# database keeps the netlist's
set by_plain_name [dict create]
foreach inst [$block getInsts] {
  dict set by_plain_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set handle [open $power_file]
gets $handle
set expected 0.0
set instances 0
while { [gets $handle line] >= 0 } {
  lassign [split $line \t] name power
  if { ![dict exists $by_plain_name $name] } {
    error "instance $name of the power table is not in $database"
  }
  set watts [expr { $scale * $power }]
  set_pdnsim_inst_power -inst [dict get $by_plain_name $name] -power $watts
  set expected [expr { $expected + $watts }]
  incr instances
}
close $handle
record instances $instances
record power_mw [format %.4f [expr { 1e3 * $expected }]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# tap shapes, for the currents through them
set handle [open [file join $out taps.tsv] w]
puts $handle "net\tlayer\txmin\tymin\txmax\tymax"
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [join [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]] \t]
      }
    }
  }
}
close $handle
set units [$block getDbUnitsPerMicron]
record units_per_um $units
record die_width_um [expr { double([[$block getDieArea] dx]) / $units }]
record die_height_um [expr { double([[$block getDieArea] dy]) / $units }]

# drop by rail
foreach name {VDD VSS} {
  tee -variable connectivity [list check_power_grid -net $name]
  if { ![regexp {All shapes on net \S+ are connected} $connectivity] } {
    error "$name grid is not connected"
  }
  set options [list -net $name -voltage_file [file join $out $name.voltage.csv]]
  if { $currents } {
    lappend options -enable_em -em_outfile [file join $out $name.current.csv]
  }
  tee -variable report [list analyze_power_grid {*}$options]
  if { ![regexp {Total power\s*:\s*(\S+) W} $report -> total]
       || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst] } {
    error "IR report for $name not understood"
  }
  # an instance off the grid drops out of the solver's power sum, printed to three digits
  if { abs($total - $expected) > 0.01 * $expected + 1e-9 } {
    error "$name carries [format %.4g $total] W, not the [format %.4g $expected] W set"
  }
  record drop_${name}_mv [format %.3f [expr { 1e3 * $worst }]]
  record drop_${name}_pct [format %.4f [expr { 100.0 * $worst / $supply }]]
}
record verdict DONE
close $summary
