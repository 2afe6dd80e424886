# Settings shared by both modes, sourced after the clocks and case analysis

set core_period [get_property [get_clocks core_clk] period]
set reg_period [get_property [get_clocks reg_clk] period]
# The shift mode reads no periods, but the instance prefix comes from the
# same design description
source [file join [file dirname [info script]] periods.tcl]
set csr [design_prefix]u_csr

# Clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Synchronizer into core_clk
# The request is synchronized by two flops, so the first stage only needs the
# data to settle within one core_clk period.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks reg_clk] -to [get_pins ${csr}.u_request_sync.stage1_q*/D]
# No hold check between asynchronous clocks, only the bound above
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins ${csr}.u_request_sync.stage1_q*/D]

# Held access into core_clk
# Address, write flag and write data stay unchanged while the request is
# high, and the core reads them only two synchronizer stages later.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_pins "${csr}.address_q*/CLK ${csr}.write_q*/CLK ${csr}.write_data_q*/CLK"] \
  -to [get_clocks core_clk]
# No hold check between asynchronous clocks, only the bound above
set_false_path -hold \
  -from [get_pins "${csr}.address_q*/CLK ${csr}.write_q*/CLK ${csr}.write_data_q*/CLK"] \
  -to [get_clocks core_clk]

# Synchronizers into reg_clk
# Acknowledge, busy and up are synchronized by two flops each, so their first
# stages only need the data to settle within one reg_clk period.
set reg_sync_inputs [get_pins "${csr}.u_acknowledge_sync.stage1_q*/D ${csr}.u_busy_sync.stage1_q*/D
  ${csr}.u_up_sync.stage1_q*/D"]
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks core_clk] -to $reg_sync_inputs
# No hold check between asynchronous clocks, only the bound above
set_false_path -hold -from [get_clocks core_clk] -to $reg_sync_inputs

# Held read data into reg_clk
# read_data_q is loaded before the acknowledge rises and stays until the next
# access, and the reg_clk side reads it after the acknowledge synchronizer.
set_max_delay $reg_period -ignore_clock_latency \
  -from [get_pins ${csr}.read_data_q*/CLK] -to [get_clocks reg_clk]
# No hold check between asynchronous clocks, only the bound above
set_false_path -hold \
  -from [get_pins ${csr}.read_data_q*/CLK] -to [get_clocks reg_clk]

# Reset pins
# core_rst_n is asynchronous to core_clk and feeds only the first stage of
# its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# reg_rst_n is asynchronous to reg_clk in the same way.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# An asynchronous pin has no hold relation to a clock, so only the bounds above apply.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
