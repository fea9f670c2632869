include = "signoff/scaler_partition.limits.toml"
design = "designs/scaler_partition.json"

[files]
synth = "build/scaler_partition/synth.v"
def = "build/scaler_partition/final.def"
gds = "build/scaler_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/scaler_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaler_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
