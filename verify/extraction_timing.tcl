proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

foreach lib [setting COMPARE_LIBS] {
  read_liberty $lib
}
read_db [setting COMPARE_ODB]

# parasitics, with the file's own divider
set spef [setting COMPARE_SPEF]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::redirect_string_begin
read_spef $spef
set text [sta::redirect_string_end]
sta::set_path_divider /
set warnings [llength [regexp -all -inline -line {^Warning.*$} $text]]

# the mode as sign-off reads it
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc [setting COMPARE_SDC]
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}

set out [open [setting COMPARE_OUT] w]
puts $out "spef_warnings\t$warnings"
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count [setting COMPARE_PATHS] \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack eq "" } {
      continue
    }
    puts $out [format "%s\t%s\t%.4f" $label [get_full_name [get_property $path endpoint]] $slack]
  }
}
close $out
