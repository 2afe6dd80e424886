include = ["signoff/churn_eac.limits.toml", "signoff/churn_eac_common.toml"]
design = "design.json"

[files]
synth = "build/churn_eac/synth/churn_eac.v"
def = "build/churn_eac/flow/eco.def"
gds = "build/churn_eac/flow/eco.gds"

# The constraints read the clock periods from the grade's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "design.json" }
