include = "signoff/dsm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dsm_top/synth/1_synth.v"
odb = "build/dsm_top/final.odb"
gds = "build/dsm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "dsm_lane"
lef = "build/dsm_lane/views/dsm_lane.lef"
gds = "build/dsm_lane/final.gds"
lib = { slow = "build/dsm_lane/views/dsm_lane_ss.lib", typical = "build/dsm_lane/views/dsm_lane_tt.lib", fast = "build/dsm_lane/views/dsm_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
