include = "signoff/hpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# timing modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/hpd_common.sdc", "constraints/hpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpd_common.sdc", "constraints/hpd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpd_common.sdc", "constraints/hpd_capture.sdc"]

# Scan flops are swapped in after the floorplan and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are layout steps, and the RTL ties the scan outputs low"
