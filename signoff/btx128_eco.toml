# Release 3.1 at the 128 MHz grade: release 3.0 with the spectral inversion ECO.
include = ["signoff/btx128.limits.toml", "signoff/btx_layout.toml"]
design = "designs/btx128_eco.json"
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
