# The 115.2 MHz grade.
include = ["signoff/btx.limits.toml", "signoff/btx_layout.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/btx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/btx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/btx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/btx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btx_shift.sdc"]

# POWER
# Release 3.0 draws at least 15% less than release 2.1's 62.6 mW on the workload run (run r23).
[[goal]]
figure = "power_mw"
max = 53.2
