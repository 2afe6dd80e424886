# Slew and load repair, then legal placement
source [file join [file dirname [info script]] common.tcl]
set stage detail_place
file delete -force $report_dir/$stage.checks

load_stage scan_stitch

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}

# Congestion estimate: a global route that may overflow, and the count of
# gcell edges over capacity in its report
set congestion_file $report_dir/$stage.congestion
file delete -force $congestion_file
if {[catch {global_route -allow_congestion -verbose -congestion_report_file $congestion_file} message]} {
  flag $stage "global route failed: $message"
}
set congested 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file r]
  set congested [regexp -all {violation type} [read $handle]]
  close $handle
}

estimate_parasitics -placement
check_macros $stage
check_supply_pins $stage
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flag $stage "$net grid: $message"
  }
}
report_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\ncongested_gcell_edges $congested"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$stage.rpt

save_stage $stage
finish_checks $stage
