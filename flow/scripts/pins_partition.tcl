source $::env(VFB_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr { [$die dx] / double([$block getDbUnitsPerMicron]) }]
set third [expr { $width / 3.0 }]

# bank write data, bank 0 west and bank 1 east
set bank0 {}
set bank1 {}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend bank0 "capture_wdata\[$bit\]"
  lappend bank1 "capture_wdata\[[expr { $bit + 32 }]\]"
}

# everything else in the middle third, grouped by interface
set middle {}
foreach pattern {
  capture_waddr* capture_wen capture_rst_n capture_clk
  ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_pending ring_rst_n ring_clk
  core_rst_n core_clk
  pixel_valid pixel_pass pixel_armed subaperture_enable pixel_x* pixel_z* pixel_tx_delay*
  mbist_mode mbist_start
  psum_valid psum_left_i* psum_left_q* psum_right_i* psum_right_q*
  mbist_done mbist_signature*
  scan_en test_mode
} {
  lappend middle {*}[port_names $pattern]
}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]"
}

check_all_ports_listed [concat $bank0 $middle $bank1]

set edge_gap 10.0
place_row $bank0 south $edge_gap [expr { $third - $edge_gap }]
place_row $middle south $third [expr { 2 * $third }]
place_row $bank1 south [expr { 2 * $third + $edge_gap }] [expr { $width - $edge_gap }]
