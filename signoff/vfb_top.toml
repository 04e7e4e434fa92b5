include = "signoff/vfb_top.limits.toml"
design = "design.json"

[vars]
subaperture = "build/flow/vfb_subaperture"

[files]
synth = "build/flow/vfb_top/synth.v"
odb = "build/flow/vfb_top/final.odb"
gds = "build/flow/vfb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfb_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vfb_top/mbist.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]

# The kit's extra DRC rules take over an hour on a die of 20 mm2, so working runs leave
# them out as a release does for every block over 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "vfb_subaperture"
lef = "$subaperture/vfb_subaperture.lef"
gds = "$subaperture/final.gds"
lib = { slow = "$subaperture/vfb_subaperture_slow.lib", typical = "$subaperture/vfb_subaperture_typ.lib", fast = "$subaperture/vfb_subaperture_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "capture_rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer of their own clock, and for capture_rst_n and trst_n also of core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "capture_rst_n", "ring_rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode hands every register the reset pin of its domain, which the tester holds inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
reason = "emission trigger from the scanner, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs/arm*", "u_sequencer/bank_busy*"]
reason = "arm and bank_busy levels from the core to the capture unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture/window_full*", "u_capture/dropped_toggle*"]
reason = "window-full request level and dropped-trigger toggle from the capture unit to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/pending*", "u_subaperture*.ring_pending"]
reason = "pending levels of the top's and the partitions' ring nodes, which keep the core gate open"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/request*"]
reason = "register access requests from the ring node to the core and capture owners"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs/u_port/acknowledge*", "u_capture_regs/u_port/acknowledge*"]
reason = "register access acknowledges from the core and capture owners to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/address*", "u_ring_node/write*"]
reason = "address and write data stand still while a request is high, and each owner uses them only in the access cycle after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs/u_port/held_*", "u_capture_regs/u_port/held_*"]
reason = "read data and status stand still while the acknowledge is high, and the node latches them after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/control[0]*", "u_tap/mbist_start_toggle*"]
reason = "mbist_mode level and start toggle from the TAP to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist/done*", "u_subaperture*.mbist_done"]
reason = "done levels of the five BIST engines to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist/signature*", "u_subaperture*.mbist_signature"]
reason = "a signature stands still while its done level is high, and Capture-DR takes it only where the synchronized done is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops, stitches the top's own chains and joins the test enable of every clock gate to test_mode, which otherwise only bypasses the reset synchronizers and parks the macro enables"

# The supply nets are fed at their block pins, which the grid script leaves only at the
# six TopMetal2 taps of each rail (two on the north edge, two on each of west and east).
