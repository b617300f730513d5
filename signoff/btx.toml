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

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports have 40% of their clock's period each way (specification, Modes).
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In the shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "tref_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]
