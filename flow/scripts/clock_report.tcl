source $::env(SCRIPTS_DIR)/load.tcl
set stage_sdc [expr { [info exists ::env(VFB_STAGE_SDC)] ? $::env(VFB_STAGE_SDC) : "$::env(VFB_STAGE).sdc" }]
load_design $::env(VFB_STAGE).odb $stage_sdc
set_propagated_clock [all_clocks]
if { [file exists $::env(RESULTS_DIR)/$::env(VFB_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(VFB_STAGE).spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# clock sinks: flops, macro clock pins and partition clock pins
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ([string match sg13g2_*df* $master] && $pin eq "CLK")
         || ([string match RM_IHPSG13_* $master] && [string match *_CLK $pin])
         || ($master eq "vfb_subaperture" && [string match *_clk $pin]) } {
      lappend sinks $iterm
    }
  }
}

# each sink's latency at the slow corner and its cells back to the clock port
set out [open $::env(REPORTS_DIR)/clock_sinks_$::env(VFB_STAGE).txt w]
set summary [dict create]
foreach iterm $sinks {
  set name [$iterm getName]
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 982 "clock sink $name not found in the timing graph"
  }
  set latency [get_property $pin arrival_max_rise]
  set cells {}
  set delay_buffers 0
  set port ""
  set net [$iterm getNet]
  while { $net ne "NULL" && $port eq "" } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      set bterms [$net getBTerms]
      set port [expr { [llength $bterms] ? [[lindex $bterms 0] getName] : "undriven" }]
      break
    }
    set cell [$driver getInst]
    lappend cells [$cell getName]
    if { [string match delaybuf_* [$cell getName]] || [string match */delaybuf_* [$cell getName]] } {
      incr delay_buffers
    }
    set net "NULL"
    foreach input [$cell getITerms] {
      if { [[$input getMTerm] getName] in {A CLK} } {
        set net [$input getNet]
      }
    }
  }
  puts $out "$name $port [format %.3f $latency] [llength $cells] $delay_buffers"
  if { ![dict exists $summary $port] } {
    dict set summary $port [list 0 1e9 -1e9 0.0 0 0]
  }
  lassign [dict get $summary $port] count low high total stages delays
  dict set summary $port [list [expr { $count + 1 }] [expr { min($low, $latency) }] \
    [expr { max($high, $latency) }] [expr { $total + $latency }] \
    [expr { max($stages, [llength $cells]) }] [expr { $delays + $delay_buffers }]]
}
close $out

dict for {port figures} $summary {
  lassign $figures count low high total stages delays
  utl::info FLW 981 [format "clock %s: %d sinks, latency min %.3f mean %.3f max %.3f ns,\
    at most %d cells deep, %d delay buffers on sink paths" $port $count $low \
    [expr { $total / $count }] $high $stages $delays]
}
