include = "signoff/btx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/btx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/btx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/btx/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/btx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL has the scan ports with outputs tied low"
