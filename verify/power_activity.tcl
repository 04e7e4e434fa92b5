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

set root [file normalize [setting POWER_ROOT]]
set run [setting POWER_RUN]
set activity [need_file [setting POWER_ACTIVITY]]
set scope [setting POWER_SCOPE]
set sdc_file [need_file [file join $root [setting POWER_SDC constraints/vfb_top/func.sdc]]]
set top_netlist [need_file [setting POWER_TOP_NETLIST]]
set partition_netlist [need_file [setting POWER_PARTITION_NETLIST]]
set partition_spef [need_file [setting POWER_PARTITION_SPEF]]
set top_spef [setting POWER_TOP_SPEF none]
set out [setting POWER_OUT]
set partitions {u_subaperture0 u_subaperture1 u_subaperture2 u_subaperture3}
file mkdir $out
set summary [open [file join $out summary.txt] w]

proc record { key value } {
  puts $::summary "$key $value"
  flush $::summary
  puts [format "%-36s %s" $key $value]
}

# libraries
set cell_lib_dir [file join [setting FLOW_HOME] platforms ihp-sg13g2 lib]
set sram_lib_dir [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]
read_liberty [need_file [file join $cell_lib_dir sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty [need_file [file join $sram_lib_dir ${macro}_typ_1p20V_25C.lib]]
}

# netlists
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -no_black_boxes vfb_top
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if { $cell eq "" || ![get_property $cell is_hierarchical] } {
    error "$instance is not a linked partition"
  }
}

# parasitics
if { $top_spef ne "none" } {
  read_spef [need_file $top_spef]
}
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# clocks
cd $root
set ::env(VFB_ROOT) $root
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# activity
switch -glob -- $activity {
  *.vcd - *.vcd.gz { read_vcd -scope $scope $activity }
  *.saif - *.saif.gz { read_saif -scope $scope $activity }
  default { error "activity file $activity is neither VCD nor SAIF" }
}
set annotation [captured { report_activity_annotation }]
set annotated 0
set unannotated ""
foreach line [split $annotation \n] {
  if { ![regexp {^(\w+)\s+(\d+)$} $line -> source count] } continue
  if { $source eq "unannotated" } {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if { !$annotated || $unannotated eq "" } {
  error "activity annotation report not understood"
}
record activity_annotated_pins $annotated
record activity_unannotated_pins $unannotated

# An instance counts as clock when every output it has is on the clock network, the
# rule by which report_power forms its Clock group.
proc in_clock_network { cell } {
  set pins [$cell pin_iterator]
  set clock 1
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [get_property $pin direction] in {output tristate bidirect} && ![sta::is_clock $pin] } {
      set clock 0
      break
    }
  }
  $pins finish
  return $clock
}

# power by instance
# standard-cell power leaves out the SRAM macros, which are listed apart
set handle [open [file join $out instances.tsv] w]
puts $handle "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set level_power {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  if { [string match RM_IHPSG13_* $master] } {
    set group macro
  } elseif { [in_clock_network $cell] } {
    set group clock
  } else {
    set group logic
  }
  puts $handle "$name\t$master\t$group\t$internal\t$switching\t$leakage\t$total"
  set level top
  regexp {^(u_subaperture[0-3])/} $name -> level
  set kind [expr { $group eq "macro" ? "macro" : "cells" }]
  foreach {key value} [list $kind $total leakage $leakage clock [expr { $group eq "clock" ? $total : 0.0 }]] {
    if { ![info exists level_power($level,$key)] } {
      set level_power($level,$key) 0.0
    }
    set level_power($level,$key) [expr { $level_power($level,$key) + $value }]
  }
}
close $handle

set cells 0.0
set macros 0.0
foreach level [concat top $partitions] {
  foreach kind {cells macro clock leakage} {
    if { ![info exists level_power($level,$kind)] } {
      error "no $kind power found in $level"
    }
    set digits [expr { $kind eq "leakage" ? 6 : 4 }]
    record power_${kind}_${level}_mw [format %.${digits}f [expr { 1e3 * $level_power($level,$kind) }]]
  }
  set cells [expr { $cells + $level_power($level,cells) }]
  set macros [expr { $macros + $level_power($level,macro) }]
}
record power_cells_mw [format %.4f [expr { 1e3 * $cells }]]
record power_macros_mw [format %.4f [expr { 1e3 * $macros }]]
record power_total_mw [format %.4f [expr { 1e3 * ($cells + $macros) }]]

report_power -digits 4 > [file join $out power.rpt]
report_power -digits 4 -format json > [file join $out power.json]
record run $run
record activity $activity
record top_spef $top_spef
record verdict DONE
close $summary
