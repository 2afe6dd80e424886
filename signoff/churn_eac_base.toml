# The base of release 1.4: release 1.3 as built from rtl/ and tb/, with its
# spare cells. It is signed off on release 1.3's bench before the ECO starts.
include = ["signoff/churn_eac.limits.toml", "signoff/churn_eac_common.toml"]
design = "designs/churn_eac_base.json"

[files]
synth = "build/churn_eac_base/synth/churn_eac.v"
def = "build/churn_eac_base/flow/eco.def"
gds = "build/churn_eac_base/flow/eco.gds"

# Release 1.3's goal: at least 10% under release 1.2's power at the
# workload (64.9 mW), with the SRAM additions of the limits still counted
[[goal]]
figure = "power_mw"
max = 58.4

# The constraints read the clock periods from the grade's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_base.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_base.json" }
