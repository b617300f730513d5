# Release 3.1 at the 128 MHz grade: release 3.0 with the spectral inversion ECO.
include = ["signoff/btx128.limits.toml", "signoff/btx_layout.toml", "signoff/eco_frozen.toml"]
design = "designs/btx128_eco.json"

# The patched RTL's synthesis, and the ECO on release 3.0's routed database.
[files]
synth = "build/flow/results/ihp-sg13g2/btx/eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/btx/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/btx/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/btx128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btx_shift.sdc"]

# POWER
# Release 3.0's power goal, 15% under release 2.1's 69.4 mW (run r23).
[[goal]]
figure = "power_mw"
max = 59.0
