# The base of release 1.2: release 1.1's function, laid out with spare cells.
# It is signed off on release 1.1's bench before the metal-only ECO starts.
include = ["signoff/churn_eac.limits.toml", "signoff/churn_eac_common.toml"]
design = "designs/churn_eac_base.json"

[files]
synth = "build/churn_eac_base/synth/churn_eac.v"
def = "build/churn_eac_base/flow/eco.def"
gds = "build/churn_eac_base/flow/eco.gds"

# The constraints read the clock periods from the grade's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_base.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_base.json" }
