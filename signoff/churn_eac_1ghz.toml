include = ["signoff/churn_eac_1ghz.limits.toml", "signoff/churn_eac_common.toml"]
design = "designs/churn_eac_1ghz.json"

[files]
synth = "build/churn_eac_1ghz/synth/churn_eac.v"
def = "build/churn_eac_1ghz/flow/eco.def"
gds = "build/churn_eac_1ghz/flow/eco.gds"

# Release 1.2 takes WAY_DISABLE into the base layout of release 1.1's
# function as an ECO that places new cells and moves no base cell, after the
# metal-only mapping onto the spares missed timing (runs/eco_1_2.rst). The
# spare flops that it takes are renamed after the RTL's registers, in the
# same place and on the same clock net, so placement and the clock tree show
# them as removed and added.
[frozen]
start = "build/churn_eac_1ghz_base/flow/eco.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g*_flop_*", "u_csr.g_way_disable.*"]
reason = "the way-disable ECO adds cells on the base layout without moving any; the excepted names are the spare flops taken as the WAY_DISABLE registers"

# The constraints read the clock periods from the grade's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_1ghz.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_1ghz.json" }
