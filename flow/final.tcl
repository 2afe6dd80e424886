# Final database: a fresh rule check of the routing, then timing on extracted wires
source [file join [file dirname [info script]] common.tcl]
set stage final
file delete -force $report_dir/$stage.checks

load_stage_corners detail_route

if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}
set drc_file [exec realpath $report_dir]/$stage.drc
file delete -force $drc_file
drt::check_drc -output_file $drc_file
set violations [router_violations $stage $drc_file]

# Saved before extraction, which drops the router's patches
save_stage $stage

extract_for_timing $stage
check_macros $stage
check_supply_pins $stage
check_port_buffers $stage
report_stage $stage
report_corner_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\nrouter_violations $violations"
close $handle
finish_checks $stage
