# clocks
create_clock -name core_clk -period 9.71 [get_ports core_clk]
create_clock -name capture_clk -period 25.0 [get_ports capture_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# capture bus
set capture [at_mean_arrival capture_clk]
set capture_inputs [get_ports {capture_valid capture_data*}]
set_input_delay {*}$capture -max 11.0 $capture_inputs
set_input_delay {*}$capture -min 0.0 $capture_inputs

# result stream
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4.9 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data*}]
set_output_delay {*}$core -max 4.4 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# test access port
# tdo leaves on the falling edge of tck, so it has half a period before its budget
set tap [at_mean_arrival tck]
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# scan ports
# the flow stitches the chains, so each scan port is timed on the clock of the register
# next to it, and a port that meets no clocked register in this mode goes on core_clk
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins {}
    foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
      foreach edge [get_timing_edges -to $endpoint] {
        lappend pins [get_property $edge from_pin]
      }
    }
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      return [lindex $clocks 0]
    }
  }
  return [get_clocks core_clk]
}

set scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  dict lappend scan_inputs [get_name [chain_clock $port]] $port
}
set scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  dict lappend scan_outputs [get_name [chain_clock $port]] $port
}
dict for {clock ports} $scan_inputs {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0.0 $ports
}
dict for {clock ports} $scan_outputs {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# test controls in the flow
# scan_en and test_mode stay free here so that shift paths get hold repair, and as they
# change only while the clocks stand they are bounded rather than timed against one clock
# (the sign-off modes hold them by case analysis)
if {![info exists ::env(SIGNOFF_MODE)]} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay 0.0 -clock core_clk $test_controls
  # a bound of half a shift period, and no hold check
  set_max_delay -ignore_clock_latency 20.0 -from $test_controls
  set_false_path -hold -from $test_controls
}

# asynchronous pins
# each asynchronous pin gets a zero input delay on the plain clock of its synchronizer, so
# that its bound starts at the pin and not at a register's clock arrival
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock capture_clk [get_ports {capture_rst_n trigger}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]

# outside shift mode each reset pin drives only the two stages of its synchronizers (the
# capture and test reset pins have a second one on core_clk, through which the core sees
# those resets), so assertion is bounded to a cycle of the pin's clock and release is
# resynchronized
set_max_delay -ignore_clock_latency 9.71 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# capture reset pin, bounded to a capture cycle
set_max_delay -ignore_clock_latency 25.0 -from [get_ports capture_rst_n]
set_false_path -hold -from [get_ports capture_rst_n]
# ring reset pin, bounded to a ring cycle
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
# test reset pin, bounded to a tck cycle
set_max_delay -ignore_clock_latency 40.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
# In shift mode the pin arrives at 40% of the period and tdo is reset on the falling
# edge, so the pin must reach tdo's reset within the tenth of the period left. Only the
# flow, with test_mode free, sees that path; the shift mode times it as recovery.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set tap_falling [all_registers -fall_clock tck -async_pins]
  set_max_delay -ignore_clock_latency [expr {0.1 * [get_property [get_clocks tck] period]}] \
    -from [get_ports trst_n] -to $tap_falling
}

# trigger
set capture_sync [get_pins {u_capture/u_sync/stage1_q*/D}]
# the trigger is bounded to a fifth of a beat, so the beat in which the synchronizer sees
# it follows the beat in which it rose at the pin
set_max_delay -ignore_clock_latency 5.0 -from [get_ports trigger] -to $capture_sync
set_false_path -hold -from [get_ports trigger] -to $capture_sync

# clock-domain crossings, the same in every mode
source [file join [expr {[info exists ::env(VFB_ROOT)] ? $::env(VFB_ROOT) : [pwd]}] constraints/vfb_top/crossings.sdc]
