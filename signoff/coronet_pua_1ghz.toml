# 1 GHz speed grade

include = ["signoff/coronet_pua_1ghz.limits.toml", "signoff/implementation.toml"]
design = "design_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
