# churn_eac_1ghz: the specification's limits for the 1.0 GHz grade
# The same block, outline, ports and bench as churn_eac, with core_clk at
# 1.000 ns at SS. Port budgets stay in ps, since the neighbours' paths do not
# shrink with the clock, and the SRAM power for IR scales with the clock.

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# SRAM power for IR, added to each instance: the 850 MHz figures
# (4.0 and 2.5 mW) scaled by 1000/850
macro_mw.fakeram_256x64 = 4.71
macro_mw.fakeram7_256x34 = 2.95
macro_mw.fakeram7_256x32 = 2.95

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, functional mode, as in the 850 MHz grade
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "send_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "inval_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Tester budget in scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and hit latency from the workload run
[[goal]]
figure = "bench_hit_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_replay_sends_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# The outline of the 850 MHz grade, so that either grade drops into the
# same place (die 167.238 x 120.690 um)
[[goal]]
figure = "die_area_um2"
max = 20184.0
