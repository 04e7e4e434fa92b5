# Clock arrival of every register on a port path, against the mean of its clock's port
# registers, in one mode at one corner: the database of VFB_STAGE with placement
# parasitics and the mode's sign-off constraints. VFB_PORT_SKEW_SELF_TEST = 1 first
# delays one core port register by a chain of buffers, and the check must then fail.
source $::env(VFB_SCRIPTS)/clock_tree.tcl

set mode $::env(VFB_MODE)
set skew_corner $::env(CORNERS)
if { [llength $skew_corner] != 1 } {
  utl::error FLW 990 "one corner at a time, not '$skew_corner'"
}

# sign-off's limit with macros: 3% of the period or 500 ps, whichever is larger
set skew_share 0.03
set skew_floor 0.5

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VFB_STAGE).odb
set ::env(SIGNOFF_MODE) $mode
cd $::env(VFB_ROOT)

read_sdc constraints/vfb_top/$mode.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
if { [info exists ::env(VFB_PORT_SKEW_SELF_TEST)] && $::env(VFB_PORT_SKEW_SELF_TEST) } {
  set victim [$block findInst u_result_fifo/result_valid\$_DFF_PN0_]
  if { $victim eq "NULL" } {
    foreach inst [$block getInsts] {
      if { [string match u_result_fifo/result_valid* [$inst getName]] } {
        set victim $inst
      }
    }
  }
  if { $victim eq "NULL" } {
    utl::error FLW 991 "self-test: no result_valid register to delay"
  }
  set lead [$victim findITerm CLK]
  lassign [iterm_xy $lead] x y
  for { set k 0 } { $k < 12 } { incr k } {
    set net [$lead getNet]
    $lead disconnect
    $lead connect [clock_buffer $net $x $y port_skew_test_$k sg13g2_buf_1]
  }
  estimate_parasitics -placement
  utl::info FLW 992 "self-test: [$victim getName] delayed by 12 buffers"
}

# registers at the ends of paths from and to ports of the same clock
set bounded [bounded_inputs $::env(OBJECTS_DIR)/port_skew_${mode}_$skew_corner.sdc]
utl::info FLW 998 "$mode: inputs left out as bounded, not timed: $bounded"
set registers [port_registers $bounded]

set report [open $::env(REPORTS_DIR)/port_skew_$::env(VFB_STAGE)_${mode}_$skew_corner.txt w]
set by_clock [dict create]
dict for {name clock} $registers {
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 993 "port register pin $name not in the database"
  }
  lassign [clock_source $iterm] source inverted
  set arrival [sink_arrival $iterm]
  # a falling-edge register's arrival counts from the falling edge
  if { $inverted } {
    set arrival [expr { $arrival - [get_property [get_clocks $clock] period] / 2.0 }]
  }
  dict lappend by_clock $clock [list $name $arrival]
}

set failed 0
set clock_names {}
foreach clock_object [all_clocks] {
  lappend clock_names [get_name $clock_object]
}
foreach clock [lsort $clock_names] {
  if { ![dict exists $by_clock $clock] } {
    utl::warn FLW 994 "$mode $skew_corner: $clock has no port registers"
    puts $report "$clock: no port registers"
    set failed 1
    continue
  }
  set entries [dict get $by_clock $clock]
  set sum 0.0
  foreach entry $entries {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  set mean [expr { $sum / [llength $entries] }]
  set period [get_property [get_clocks $clock] period]
  set limit [expr { max($skew_share * $period, $skew_floor) }]
  set worst 0.0
  set worst_name ""
  set over 0
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry name arrival
    set deviation [expr { $arrival - $mean }]
    puts $report [format "%-12s %-60s %7.3f %+7.3f" $clock $name $arrival $deviation]
    if { abs($deviation) > $limit } {
      incr over
    }
    if { abs($deviation) > abs($worst) } {
      set worst $deviation
      set worst_name $name
    }
  }
  set verdict [expr { $over ? "FAIL" : "pass" }]
  if { $over } {
    set failed 1
  }
  set line [format "%s %s %s: %d port registers, mean %.3f ns, worst %+.3f ns at %s, limit %.3f ns, %d over: %s" \
    $mode $skew_corner $clock [llength $entries] $mean $worst $worst_name $limit $over $verdict]
  puts $report $line
  utl::info FLW 995 $line
}
close $report

if { $failed } {
  utl::error FLW 996 "$mode $skew_corner: port registers outside the limit, see $::env(REPORTS_DIR)/port_skew_$::env(VFB_STAGE)_${mode}_$skew_corner.txt"
}
utl::info FLW 997 "$mode $skew_corner: every clock's port registers within the limit"
