# churn_eac functional mode, in ps and fF

# Clocks
# The periods are the grade's, from its design description.
source [file join [file dirname [info script]] periods.tcl]
create_clock -name core_clk -period [design_period_ps core_clk] [get_ports core_clk]
create_clock -name reg_clk -period [design_period_ps reg_clk] [get_ports reg_clk]

# Test controls
# scan_en is low in functional mode, so every flop takes its functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional mode, so the SRAMs follow their enables.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

foreach {pattern budget} {lookup_* 470 send_* 530 miss_* 650 fill_* 650 inval_* 650} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set_input_delay {*}$core_outside -max $budget $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
  set_output_delay {*}$core_outside -max $budget $outputs
  set_output_delay {*}$core_outside -min 0 $outputs
}

set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$reg_outside -max 2500 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2500 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# Scan chain ends
# The chains carry nothing in functional mode, but their ends stay timed, with
# the tightest budget that any interface has (the transmit engine's 470 ps).
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 470 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]
