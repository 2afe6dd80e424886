# churn_eac_512: the specification's limits for the 512-set derivative
# The same ports, clocks, budgets and throughput as churn_eac at 850 MHz, with
# 2,048 lines in eighteen SRAMs. The cell ceiling is twice the derivative's own
# estimate of about 42,000 placed cells. Every SRAM counts with its full
# per-macro power for IR, although a lookup reads only the addressed bank.

kind = "block"
kit = "asap7"
cells = 84000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# SRAM power for IR, added to each instance
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x34 = 2.5
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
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

# Port budgets by interface, functional mode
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

# Outline bound: SRAMs three high (127.37 um), a north band up to 25 um and
# the 2.16 um margins give a die 156.7 um high, 211.5 um wide at 1.35:1
[[goal]]
figure = "die_area_um2"
max = 33200.0
