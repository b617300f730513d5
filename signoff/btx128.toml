# The 128 MHz grade: the same layout with the sample clock at 7.8125 ns.
include = ["signoff/btx128.limits.toml", "signoff/btx_layout.toml"]
design = "designs/btx128.json"

[files]
synth = "build/flow/results/ihp-sg13g2/btx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/btx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/btx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/btx128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btx_shift.sdc"]

# POWER
# Release 3.0 draws at least 15% less than release 2.1's 69.4 mW on the workload run (run r23).
[[goal]]
figure = "power_mw"
max = 59.0
