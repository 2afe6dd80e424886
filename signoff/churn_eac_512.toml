include = ["signoff/churn_eac_512.limits.toml", "signoff/churn_eac_common.toml"]
design = "designs/churn_eac_512.json"

[files]
synth = "build/churn_eac_512/synth/churn_eac_512.v"
def = "build/churn_eac_512/flow/eco.def"
gds = "build/churn_eac_512/flow/eco.gds"

# The constraints read the clock periods and the instance prefix from the
# derivative's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_512.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_512.json" }

# Resets are synchronized on assertion and release in their own domains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# Register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_eac.u_csr.request_q", "u_eac.u_csr.acknowledge_q", "u_eac.u_csr.busy_q", "u_eac.u_ingress.init_done"]
reason = "request into core_clk; acknowledge, busy and up levels into reg_clk; each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_eac.u_csr.address_q", "u_eac.u_csr.write_q", "u_eac.u_csr.write_data_q"]
reason = "held by the reg_clk side for the whole access; the core side uses them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_eac.u_csr.read_data_q"]
to = ["u_eac.u_csr.csr_rdata"]
reason = "held by the core side until the request falls; the reg_clk side captures it on its synchronized acknowledge"

# The derived outline: SRAMs three high under release 1.5's band, 554 rows
# by 3,768 sites at 1.35:1, a die of 207.792 by 153.900 um, under the
# limits' bound of 33,200 um2
[[goal]]
figure = "die_area_um2"
max = 31979.2
