# ring node to core registers
set request_sync [get_pins {u_reg_port/u_request_sync/stage1_q*/D}]
# the request level is taken by a two-flop synchronizer, so only its delay is bounded
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

set ring_held [get_cells {u_ring_node/address* u_ring_node/write*}]
# address and write data stand still from before the request rises until the acknowledge
# has fallen, and the core reads them two synchronizer stages after the request
set_max_delay -ignore_clock_latency 9.71 -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# core registers to ring node
set acknowledge_sync [get_pins {u_ring_node/u_acknowledge_sync/stage1_q*/D}]
# the acknowledge level is taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

set core_held [get_cells {u_reg_port/held_*}]
# read data and status are loaded on the edge that raises the acknowledge, and the node
# takes them a ring_clk cycle after its second synchronizer stage shows the acknowledge, so
# they have stood still for at least a ring_clk cycle. They stay until the next access,
# which cannot start before the acknowledge has fallen.
set_max_delay -ignore_clock_latency 9.71 -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]

# bist mode to the capture branch
set bist_mode_sync [get_pins {u_mbist_mode_sync/stage1_q*/D}]
# the registered mbist_mode level is taken by a two-flop synchronizer
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks core_clk] -to $bist_mode_sync
set_false_path -hold -from [get_clocks core_clk] -to $bist_mode_sync
