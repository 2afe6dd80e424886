# Global route, timing repair on its wires, antenna check
source [file join [file dirname [info script]] common.tcl]
set stage global_route
file delete -force $report_dir/$stage.checks

load_stage_corners cts
set_wire_rc -clock -layer $clock_wire_layer

# First route, then repair on the routed wires
set congestion_file $report_dir/$stage.congestion
global_route -congestion_report_file $congestion_file
estimate_parasitics -global_routing
repair_design
repair_corners $stage
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}

# Route again over the repaired placement, which must end without overflow
file delete -force $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file} message]} {
  flag $stage "global route failed: $message"
}
set overflow 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file r]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
estimate_parasitics -global_routing

# The technology LEF carries no antenna rules, so the check is expected to
# find nothing and the repair to add nothing
set antenna_violations [check_antennas -report_file $report_dir/$stage.antenna]
if {$antenna_violations > 0} {
  repair_antennas
  set antenna_violations [check_antennas -report_file $report_dir/$stage.antenna]
  if {$antenna_violations > 0} {
    flag $stage "$antenna_violations antenna violations after repair"
  }
}

check_macros $stage
check_supply_pins $stage
check_port_buffers $stage
report_stage $stage
report_corner_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\ncongested_gcell_edges $overflow"
puts $handle "antenna_violations $antenna_violations"
close $handle
if {$overflow > 0} {
  flag $stage "$overflow gcell edges over capacity"
}

save_stage $stage
finish_checks $stage
