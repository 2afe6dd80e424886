include = ["signoff/churn_eac_1ghz.limits.toml", "signoff/churn_eac_common.toml"]
design = "designs/churn_eac_1ghz.json"

[files]
synth = "build/churn_eac_1ghz/synth/churn_eac.v"
def = "build/churn_eac_1ghz/flow/eco.def"
gds = "build/churn_eac_1ghz/flow/eco.gds"

# Release 1.5 puts both grades in one outline at least 10% under release
# 1.4's die (20,184 um2), below the limits' bound of RTL freeze
[[goal]]
figure = "die_area_um2"
max = 18165.0

# Release 1.3's goal stays: at least 10% out of release 1.2's power at the
# workload (76.6 mW), with the SRAM additions of the limits still counted
[[goal]]
figure = "power_mw"
max = 68.9

# The constraints read the clock periods from the grade's design description
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_1ghz.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EAC_DESIGN = "designs/churn_eac_1ghz.json" }

# Resets are synchronized on assertion and release in their own domains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# Register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_q", "u_csr.acknowledge_q", "u_csr.busy_q", "u_ingress.init_done"]
reason = "request into core_clk; acknowledge, busy and up levels into reg_clk; each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.address_q", "u_csr.write_q", "u_csr.write_data_q"]
reason = "held by the reg_clk side for the whole access; the core side uses them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data_q"]
to = ["u_csr.csr_rdata"]
reason = "held by the core side until the request falls; the reg_clk side captures it on its synchronized acknowledge"
