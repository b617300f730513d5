# The 128 MHz grade: the same layout with the sample clock at 7.8125 ns.
include = ["signoff/btx128.limits.toml", "signoff/btx_layout.toml"]
design = "designs/btx128.json"

[[mode]]
name = "func"
sdc = ["flow/btx128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btx_shift.sdc"]
