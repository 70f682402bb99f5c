include = "signoff/dsm_lane.limits.toml"
design = "designs/dsm_lane.json"
patience = 2

[files]
synth = "build/dsm_lane/synth/1_synth.v"
odb = "build/dsm_lane/final.odb"
gds = "build/dsm_lane/final.gds"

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
