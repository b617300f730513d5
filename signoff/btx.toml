# The 115.2 MHz grade.
include = ["signoff/btx.limits.toml", "signoff/btx_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/btx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/btx_shift.sdc"]
