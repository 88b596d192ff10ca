include = ["signoff/mdp_slice.limits.toml", "signoff/mdp_slice.power.toml"]
design = "design.json"
# 55,000 cells and 22 macros: the tools get twice their default time
patience = 2

[files]
synth = "build/flow/results/asap7/mdp_slice/base/1_synth.v"
odb = "build/flow/results/asap7/mdp_slice/base/6_final.odb"
gds = "build/flow/results/asap7/mdp_slice/base/6_final.gds"

# Own models of the three macros: a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v", "sim/models/single_port_ram.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v", "sim/models/single_port_ram.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mdp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdp_slice_shift.sdc"]

# Scan is stitched after placement; functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the other"

# Clock-domain crossings (implementation plan, sections Resets and Clocking). core_clk
# and ring_clk meet only in the bridge: three levels through two-flop
# synchronizers, and data held on one side while the other captures it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_level", "u_ring_bridge.acknowledge_level", "u_conflation.clear_busy"]
reason = "four-phase request and acknowledge levels, and the clear-busy level read by the ring's status register, each into a two-flop synchronizer (u_request_sync, u_acknowledge_sync, u_clear_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_to_ring.stage1"]
modes = ["func"]
reason = "the core reset pin is synchronized into each clock domain, assertion and release both"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_to_core.stage1"]
modes = ["func"]
reason = "the ring reset pin is synchronized into each clock domain, assertion and release both"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_data"]
to = ["u_ring_bridge.request_write", "u_ring_bridge.request_address", "u_ring_bridge.request_data"]
reason = "the ring node loads the access at the edge that raises the request level and holds it until the acknowledge returns; the core side captures it behind u_request_gate at the third core_clk edge after the level arrives (two synchronizer stages, then the gate), so the data has two core_clk periods (2,352 ps) against the 1,176 ps bound"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_data_held", "u_ring_bridge.response_error_held"]
to = ["u_ring_node.result_data", "u_ring_node.result_error"]
reason = "the core half loads the held response at the edge that raises the acknowledge level and holds it until the request falls; the ring side captures it behind u_result_gate at the third ring_clk edge after the level arrives, so the data has two ring_clk periods (20 ns) against the 1,176 ps bound"
