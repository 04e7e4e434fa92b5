# core levels to the capture branch
set capture_sync [get_pins {u_capture/u_sync/stage1_q*/D}]
# arm and bank_busy are core levels taken by the trigger's synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks core_clk] -to $capture_sync
set_false_path -hold -from [get_clocks core_clk] -to $capture_sync

# capture to core
set window_sync [get_pins {u_capture_to_core_sync/stage1_q*/D}]
# the window-full request and the dropped-trigger toggle are levels taken by a synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks capture_clk] -to $window_sync
set_false_path -hold -from [get_clocks capture_clk] -to $window_sync

# ring to core and capture
set pending [get_pins {u_ring_node/pending*/Q u_subaperture*/ring_pending}]
set pending_sync [get_pins {u_pending_sync/stage1_q*/D}]
# the pending levels of all five ring nodes reach the core gate through a synchronizer
set_max_delay -ignore_clock_latency 9.71 -through $pending -to $pending_sync
set_false_path -hold -through $pending -to $pending_sync

set core_request_sync [get_pins {u_top_regs/u_port/u_request_sync/stage1_q*/D}]
# the request level to the core owner is taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks ring_clk] -to $core_request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_request_sync

set capture_request_sync [get_pins {u_capture_regs/u_port/u_request_sync/stage1_q*/D}]
# the request level to the capture owner is taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks ring_clk] -to $capture_request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $capture_request_sync

set ring_held [get_cells {u_ring_node/address* u_ring_node/write*}]
# address and write data stand still from before a request rises until the acknowledge
# has fallen, and each owner reads them two synchronizer stages after its request
set_max_delay -ignore_clock_latency 9.71 -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]
# the same held words into the capture owner
set_max_delay -ignore_clock_latency 25.0 -from $ring_held -to [get_clocks capture_clk]
set_false_path -hold -from $ring_held -to [get_clocks capture_clk]

# core and capture to ring
set acknowledge_sync [get_pins {u_ring_node/u_acknowledge_sync/stage1_q*/D}]
# the core owner's acknowledge level is taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync
# the capture owner's acknowledge into the same synchronizer
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks capture_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks capture_clk] -to $acknowledge_sync

set core_held [get_cells {u_top_regs/u_port/held_*}]
# read data and status are loaded on the edge that raises the acknowledge, and the node
# takes them a ring_clk cycle after its second synchronizer stage shows the acknowledge, so
# they have stood still for at least a ring_clk cycle. They stay until the next access,
# which cannot start before the acknowledge has fallen.
set_max_delay -ignore_clock_latency 9.71 -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]

set capture_held [get_cells {u_capture_regs/u_port/held_*}]
# the capture owner's read data and status, held in the same way
set_max_delay -ignore_clock_latency 25.0 -from $capture_held -to [get_clocks ring_clk]
set_false_path -hold -from $capture_held -to [get_clocks ring_clk]

# test access port to core
set bist_sync [get_pins {u_mbist_sync/stage1_q*/D}]
# mbist_mode and the start toggle are tck levels taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks tck] -to $bist_sync
set_false_path -hold -from [get_clocks tck] -to $bist_sync

# core to test access port
set done [get_pins {u_mbist/done*/Q u_subaperture*/mbist_done}]
set done_sync [get_pins {u_tap/u_done_sync/stage1_q*/D}]
# the done levels of all five engines are taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 9.71 -through $done -to $done_sync
set_false_path -hold -through $done -to $done_sync

set signature [get_pins {u_mbist/signature*/Q u_subaperture*/mbist_signature*}]
# a signature stands still once its done level is high, and Capture-DR takes it only
# where the synchronized done is high
set_max_delay -ignore_clock_latency 9.71 -through $signature -to [get_clocks tck]
set_false_path -hold -through $signature -to [get_clocks tck]
