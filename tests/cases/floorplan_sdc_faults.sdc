# Bad input for the strict layout flow: the functional constraints with a
# query that matches nothing and an output left without a delay
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_false_path -from [get_ports lookup_dta*]
unset_output_delay -clock core_clk [get_ports send_valid]
