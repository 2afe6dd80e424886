# churn_eac scan shift mode, in ps and fF

# Clocks
# The tester runs both clocks at 10 ns in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Test controls
# scan_en is high in shift, so every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high in shift, so the SRAMs are disabled. The resets keep
# their synchronizers, which shift like any other flops.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Port budgets
# Every port that the tester drives or strobes gets its shift budget of 3 ns.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

set core_inputs {}
set core_outputs {}
foreach pattern {lookup_* send_* miss_* fill_* inval_*} {
  lappend core_inputs {*}[get_ports $pattern -filter "direction == input"]
  lappend core_outputs {*}[get_ports $pattern -filter "direction == output"]
}
lappend core_inputs {*}[get_ports {scan_en scan_mode}]
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set reg_inputs [concat [get_ports csr_* -filter "direction == input"] [get_ports {scan_in[8]}]]
set reg_outputs [concat [get_ports csr_* -filter "direction == output"] [get_ports {scan_out[8]}]]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 3000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
