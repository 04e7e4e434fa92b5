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

proc ns { seconds } {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc captured { script } {
  sta::redirect_string_begin
  set code [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $code } {
    error $message
  }
  return $text
}

set root [file normalize [setting FLAT_ROOT]]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc_file [need_file [file join $root [setting FLAT_SDC]]]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set partition_netlist [need_file [setting FLAT_PARTITION_NETLIST]]
set spef_file [need_file [setting FLAT_SPEF]]
set partition_crossings [need_file [file join $root [setting FLAT_PARTITION_CROSSINGS constraints/vfb_subaperture/crossings.sdc]]]
set out [setting FLAT_OUT]
set skew_limit [setting FLAT_SKEW_LIMIT_NS 0.6]
set path_count [setting FLAT_PATH_COUNT 5]
set partitions {u_subaperture0 u_subaperture1 u_subaperture2 u_subaperture3}
file mkdir $out
set summary [open [file join $out summary.txt] w]

proc record { key value } {
  puts $::summary "$key $value"
  flush $::summary
  puts [format "%-40s %s" $key $value]
}

# libraries
# the SRAM views have no -40 C fast corner, so the fast corner takes their -55 C view
set cell_lib_dir [file join [setting FLOW_HOME] platforms ihp-sg13g2 lib]
set sram_lib_dir [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty [need_file [file join $cell_lib_dir sg13g2_stdcell_$cell_corner.lib]]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty [need_file [file join $sram_lib_dir ${macro}_$sram_corner.lib]]
}

# netlists
# the partition netlist is read last, so that its module replaces any black box that
# the top's netlist declares
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -no_black_boxes vfb_top

foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" } {
    error "instance $instance not found in vfb_top"
  }
  if { ![get_property $cell is_hierarchical] } {
    error "$instance is a leaf cell, so the partition was not linked"
  }
  set leaves [llength [get_cells -quiet -filter "is_hierarchical == 0" $instance/*]]
  record leaf_cells_$instance $leaves
  if { $leaves < 1000 } {
    error "$instance holds only $leaves leaf cells"
  }
}

# parasitics
# both levels come in one SPEF joined at the partition pins, which folds the diodes
# that the netlists leave out into plain nodes; any diode warning left is counted apart
set spef_text [captured { read_spef $spef_file }]
set antenna_warnings 0
set spef_warnings 0
foreach line [split $spef_text \n] {
  if { ![regexp {^Warning} $line] } continue
  if { [regexp {(instance|net) (ANTENNA_[0-9]+|antenna_[0-9]+_(in|out))(:\S+)? not found} $line] } {
    incr antenna_warnings
  } else {
    incr spef_warnings
  }
}
record spef_antenna_warnings $antenna_warnings
record spef_other_warnings $spef_warnings

proc level_of { name } {
  if { [regexp {^(u_subaperture[0-3])/} $name -> instance] } {
    return $instance
  }
  return top
}

# levels of a driver and its leaf loads, or nothing for a driver without loads
proc driver_span { name } {
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if { $net eq "" || $net eq "NULL" } {
    return {}
  }
  set levels [dict create [level_of $name] 1]
  set loads 0
  set iterator [$net connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_leaf] } {
      dict set levels [level_of [get_full_name $other]] 1
      if { [$other is_load] } {
        incr loads
      }
    }
  }
  $iterator finish
  if { !$loads } {
    return {}
  }
  return [dict keys $levels]
}

proc driver_kind { name } {
  set span [driver_span $name]
  if { ![llength $span] } {
    return loadless
  }
  if { [llength $span] > 1 } {
    return boundary
  }
  return [expr { $span eq "top" ? "top" : "partition" }]
}

# the report lists each driver after one space and a partial driver's loads after two
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set found [dict create]
set listed [dict create unannotated 0 partial 0]
set section ""
set unannotated {}
foreach line [split $annotation \n] {
  if { $line eq "" } continue
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set found unannotated $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set found partial $count
  } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> name] } {
    dict incr listed $section
    set kind [driver_kind $name]
    lappend unannotated [list [expr { $section eq "partial" ? "partial_$kind" : $kind }] $name]
  } elseif { $section eq "partial" && [regexp {^  (\S+)$} $line -> name] } {
    lappend unannotated [list load $name]
  } else {
    error "unparsed line in the annotation report: $line"
  }
}
foreach section {unannotated partial} {
  if { ![dict exists $found $section] } {
    error "the annotation report has no count of $section drivers"
  }
  if { [dict get $found $section] != [dict get $listed $section] } {
    error "the annotation report counts [dict get $found $section] $section drivers and lists [dict get $listed $section]"
  }
}
set counts [dict create]
foreach kind {top partition boundary partial_top partial_partition partial_boundary partial_loadless loadless load} {
  dict set counts $kind 0
}
set handle [open [file join $out unannotated.txt] w]
foreach item $unannotated {
  lassign $item kind name
  dict incr counts $kind
  puts $handle "$kind $name"
}
close $handle
foreach kind {top partition boundary} {
  record unannotated_${kind}_drivers [dict get $counts $kind]
  record partially_annotated_${kind}_drivers [dict get $counts partial_$kind]
}
record partially_annotated_loadless_drivers [dict get $counts partial_loadless]
record unannotated_loads [dict get $counts load]
record loadless_unannotated_drivers [dict get $counts loadless]
record spef $spef_file

# constraints
# the SDC reads its sourced files relative to the repository root, and SIGNOFF_MODE selects
# the sign-off form of the test controls
cd $root
set ::env(VFB_ROOT) $root
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set clock_tree_built 1
set sdc_text [captured { read_sdc $sdc_file }]
set_propagated_clock [all_clocks]

# the top's SDC holds only the top's own exceptions, so each instance takes the
# partition's crossing exceptions as in the partition's sign-off
foreach instance $partitions {
  current_instance $instance
  append sdc_text [captured { source $partition_crossings }]
  current_instance
}
set sdc_warnings 0
foreach line [split $sdc_text \n] {
  if { [regexp {^Warning} $line] } {
    incr sdc_warnings
  }
}
record sdc_warnings $sdc_warnings

# slack
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
set ths [sta::total_negative_slack_cmd min]
record setup_wns_ns [ns $wns]
record setup_tns_ns [ns $tns]
record hold_wns_ns [ns $whs]
record hold_tns_ns [ns $ths]

set reports [file join $out paths.rpt]
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out electrical.rpt]
check_setup -verbose > [file join $out check_setup.rpt]

# paths across the partition boundary
# the search runs through the partition pins alone, because naming every register as
# start and end slows it tenfold, and paths from or to ports are skipped afterwards
set register_clock [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock [get_full_name [$pin instance]] $pin
}

proc register_clock_of { pin } {
  if { [$pin is_top_level_port] } {
    return ""
  }
  set name [get_full_name [$pin instance]]
  if { ![dict exists $::register_clock $name] } {
    return ""
  }
  return [dict get $::register_clock $name]
}

set crossing [file join $out crossing.rpt]
close [open $crossing w]
foreach instance $partitions {
  foreach direction {in out} {
    set pin_direction [expr { $direction eq "in" ? "input" : "output" }]
    set pins [get_pins -quiet -filter "direction == $pin_direction" $instance/*]
    if { $pins eq "" } {
      error "no $direction pins on $instance"
    }
    foreach side {max min} check {setup hold} {
      # path ends are freed by the next search or arrival query, so each is read first
      set found ""
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 200 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set start [[[$end path] start_path] pin]
        set launch_pin [register_clock_of $start]
        if { $launch_pin eq "" || [register_clock_of [$end pin]] eq "" } continue
        set found [list [ns [$end slack]] [format %.3f [sta::time_sta_ui [$end target_clk_delay]]] \
                     [get_full_name $start] [get_full_name [$end pin]]]
        break
      }
      if { $found eq "" } {
        error "no $check path from register to register through the $direction pins of $instance"
      }
      lassign $found slack capture start end
      set launch [format %.3f [get_property $launch_pin arrival_${side}_rise]]
      record crossing_${check}_${instance}_$direction "$slack launch_clock $launch\
        capture_clock $capture skew [format %.3f [expr {$capture - $launch}]] from $start to $end"
      report_checks -through $pins -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -format full_clock_expanded -digits 3 >> $crossing
    }
  }
}

# boundary skew
# budgets between levels count from the mean clock arrival at each level's registers,
# so the skew that the reserve at each boundary covers is the difference of those means
proc mean { values } {
  if { ![llength $values] } { return "" }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

set core_skew {}
foreach clock {core_clk capture_clk ring_clk} {
  if { [get_clocks -quiet $clock] eq "" } continue
  lassign [::clock_arrival::measure $clock] name pins means
  set top_times {}
  set all_times {}
  array unset level_times
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend all_times $time
    if { [regexp {^(u_subaperture[0-3])/} [sta::get_full_name $pin] -> instance] } {
      lappend level_times($instance) $time
    } else {
      lappend top_times $time
    }
  }
  set top_mean [mean $top_times]
  if { $top_mean eq "" } {
    error "$clock reaches no register of the top"
  }
  record mean_arrival_${clock}_top_ns [ns $top_mean]
  record port_reference_shift_${clock}_ns [ns [expr {[mean $all_times] - $top_mean}]]
  foreach instance $partitions {
    if { ![info exists level_times($instance)] } {
      error "$clock reaches no register of $instance"
    }
    set partition_mean [mean $level_times($instance)]
    record mean_arrival_${clock}_${instance}_ns [ns $partition_mean]
    set skew [ns [expr {$partition_mean - $top_mean}]]
    record boundary_skew_${clock}_${instance}_ns $skew
    if { $clock eq "core_clk" } {
      dict set core_skew $instance $skew
    }
  }
}

# verdict
set failures {}
if { $wns < 0 } { lappend failures "setup slack [ns $wns] ns" }
if { $whs < 0 } { lappend failures "hold slack [ns $whs] ns" }
if { $spef_warnings } { lappend failures "$spef_warnings SPEF warnings" }
if { $sdc_warnings } { lappend failures "$sdc_warnings SDC warnings" }
# a driver without loads has no wire to annotate, so it is listed but does not fail
dict for {kind count} $counts {
  if { $count && $kind ne "loadless" } {
    lappend failures "$count unannotated: $kind"
  }
}
dict for {instance skew} $core_skew {
  if { abs($skew) > $skew_limit } {
    lappend failures "core_clk boundary skew $skew ns at $instance"
  }
}
if { [llength $failures] } {
  foreach failure $failures {
    record failure $failure
  }
  record verdict FAIL
  close $summary
  exit 1
}
record verdict PASS
close $summary
