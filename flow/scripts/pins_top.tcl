source $::env(VFB_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set width [to_um [[$block getDieArea] dx]]
set centre [expr { $width / 2.0 }]

# south: the front end's capture order west to east, result and clocks at the centre
# Pin p carries capture_data[32 (p mod 8) + (p div 8)].
set capture {}
for { set pin 0 } { $pin < 256 } { incr pin } {
  lappend capture "capture_data\[[expr { 32 * ($pin % 8) + $pin / 8 }]\]"
}
set middle [list capture_rst_n capture_valid capture_clk]
lappend middle {*}[port_names result_data*] result_valid result_ready core_rst_n core_clk

set edge_gap 20.0
set centre_half 160.0
place_row [lrange $capture 0 127] south $edge_gap [expr { $centre - $centre_half }]
place_row $middle south [expr { $centre - $centre_half }] [expr { $centre + $centre_half }]
place_row [lrange $capture 128 end] south [expr { $centre + $centre_half }] [expr { $width - $edge_gap }]

# west, below the partition row: own chains, ring, trigger and TAP, then the
# partitions' chains
set west {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west ring_rst_n ring_clk ring_in_valid {*}[port_names ring_in_data*]
lappend west ring_out_valid {*}[port_names ring_out_data*]
lappend west trigger trst_n tck tms tdi tdo scan_en test_mode
for { set chain 16 } { $chain < 80 } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

check_all_ports_listed [concat $capture $middle $west]

set partition_foot [expr { [to_um [[$block getCoreArea] yMax]] - $::env(VFB_PARTITION_HEIGHT) }]
place_row $west west $edge_gap [expr { $partition_foot - $edge_gap }]
