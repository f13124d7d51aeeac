# 900 MHz grade, the block's limits

include = ["signoff/coronet_pua.limits.toml", "signoff/implementation.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
