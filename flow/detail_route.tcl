# Fillers and the detailed route
source [file join [file dirname [info script]] common.tcl]
set stage detail_route
file delete -force $report_dir/$stage.checks

load_stage_corners global_route

filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}

# The router writes its report only to a real path, never through a link
set drc_file [exec realpath $report_dir]/$stage.drc
file delete -force $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $top_routing_layer -verbose 1

set violations [router_violations $stage $drc_file]

# Saved before extraction, which drops the router's patches
save_stage $stage
extract_for_timing $stage

check_supply_pins $stage
report_stage $stage
report_corner_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\nrouter_violations $violations"
close $handle
finish_checks $stage
