include = ["signoff/churn_eac.limits.toml", "signoff/churn_eac_common.toml"]
design = "design.json"

[files]
synth = "build/churn_eac/synth/churn_eac.v"
def = "build/churn_eac/flow/eco.def"
gds = "build/churn_eac/flow/eco.gds"

# Release 1.4 adds the parity way log to the base layout by rewiring its
# spare cells. The taken spares keep their names and places, so the cells,
# their places, the fill and the clock tree are the base's, and the upper
# layers that carry the grid keep every shape.
[frozen]
start = "build/churn_eac_base/flow/eco.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
reason = "metal-only ECO on the spare cells of release 1.3's layout"

# Release 1.3's goal stays: at least 10% out of release 1.2's power at the
# workload (64.9 mW), with the SRAM additions of the limits still counted
[[goal]]
figure = "power_mw"
max = 58.4

# The constraints read the clock periods from the grade's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "design.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "design.json" }
