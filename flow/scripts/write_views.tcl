set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set root $::env(VIEWS_ROOT)
set write $::env(VIEWS_WRITE)

foreach path [concat $::env(VIEWS_LIBERTY) [list $::env(VIEWS_DATABASE) $::env(VIEWS_SPEF)]] {
  if { ![file readable $path] } {
    error "missing file $path"
  }
}

# design
foreach lib $::env(VIEWS_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  error "$::env(VIEWS_DATABASE) holds [$block getName], not $level"
}

# parasitics
# Sign-off extracts with '|' as the hierarchy divider and reads the clock tree builder's
# escaped slashes plain, so those names are plain while its file is read and escaped
# again before anything is written.
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { [regsub -all {\\/} $name / plain] } {
    $object rename $plain
    lappend renamed $object $name
  }
}
set spef $::env(VIEWS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
foreach {object name} $renamed {
  $object rename $name
}
puts "views: [expr { [llength $renamed] / 2 }] names with escaped slashes read plain"

# constraints of the mode
cd $root
set ::env(VFB_ROOT) $root
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# insertion delay of every clock at its registers, from the clock port
# The mean leaves out macro and partition clock pins, as the port budgets do.
if { "clocks" in $write } {
  set report [file join $out ${level}_clock_latency_$corner.rpt]
  report_clock_latency -digits 3 > $report
  set handle [open $report a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $handle "mean arrival of $name at the level's own registers [format %.3f [mean_clock_arrival $name]]"
  }
  close $handle
}

if { "sdc" in $write } {
  write_sdc -no_timestamp [file join $out ${level}_$mode.sdc]
}

# physical-only cells stay out of both netlists, as in the flow's own netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { [string match ENDCAP* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
if { "netlist" in $write } {
  write_verilog -remove_cells $physical [file join $out $level.v]
  write_verilog -include_pwr_gnd -remove_cells $physical [file join $out ${level}_supplies.v]
}

if { "lef" in $write } {
  write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
}

# The model holds the tree's insertion delay but no source latency.
if { "lib" in $write } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner [file join $out ${level}_$corner.lib]
}
puts "views: done"
