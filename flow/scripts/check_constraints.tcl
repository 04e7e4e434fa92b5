foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VFB_CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

# A query in the constraints that finds nothing stops the flow.
proc strict_query { command args } {
  set found [loose_$command -quiet {*}$args]
  if { $found eq {} && "-quiet" ni $args } {
    error "$command $args matches nothing"
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command loose_$command
  interp alias {} $command {} strict_query $command
}
if { [catch { read_sdc $::env(VFB_SDC_FILE) } message] } {
  puts $message
  exit 1
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if { $findings ne "" } {
  puts $findings
  puts "Error: the constraints leave the findings above"
  exit 1
}
puts "constraints cover every endpoint"
