include = "signoff/shelduck_scl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/shelduck_scl/synth.v"
def = "build/shelduck_scl/final.def"
gds = "build/shelduck_scl/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "scaler_partition"
lef = "build/views/scaler_partition.lef"
gds = "build/scaler_partition/final.gds"
lib = { slow = "build/views/scaler_partition_slow.lib", typical = "build/views/scaler_partition_typ.lib", fast = "build/views/scaler_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/shelduck_scl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shelduck_scl.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
