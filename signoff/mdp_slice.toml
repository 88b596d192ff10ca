include = "signoff/mdp_slice.limits.toml"
design = "design.json"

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
