# Constraints with a clock-path transition limit, which the own checks do not measure
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_max_transition 60 -clock_path \
  [get_clocks core_clk]
