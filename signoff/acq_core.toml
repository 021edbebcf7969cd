include = "signoff/acq_core.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/acq_core.v"
def = "build/flow/results/ihp-sg13g2/acq_core/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/acq_core/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Power window from the workload run

[power]
workload = "test=workload"
