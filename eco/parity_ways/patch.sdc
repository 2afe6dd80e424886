# Timing of the patch's synthesis: a short clock, so that it builds shallow
# logic, since every spare is a weak cell with a long wire behind it
create_clock -name core_clk -period 400 [get_ports clk]
set_input_delay 50 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 50 -clock core_clk [all_outputs]
