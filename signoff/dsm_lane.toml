include = "signoff/dsm_lane.limits.toml"
design = "designs/dsm_lane.json"
patience = 2

[files]
synth = "build/dsm_lane/synth/1_synth.v"
odb = "build/dsm_lane/final.odb"
gds = "build/dsm_lane/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The lane's own ports, driven directly: deep pending queues and back-to-back ready pulses
# that the top never produces
[[extra_bench]]
top = "dsm_lane_tb"
files = ["tb/dsm_lane_tb.sv"]
plusargs = ["+test=queues", "+test=queues +seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/dsm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsm_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Lane port budgets, derived from the top's clock plan in the constraints note
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.040, 0.660]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
