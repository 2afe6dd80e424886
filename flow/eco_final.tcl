# The functional ECO's routed layout: rule check, timing on extracted wires, checks
source [file join [file dirname [info script]] common.tcl]
set stage eco
file delete -force $report_dir/$stage.checks

set input_def [setting_from_env FLOW_ECO_ROUTE_IN $flow_dir/eco_fixed.def]
define_corners {*}[dict keys $analysis_corners]
dict for {name liberty_corner} $analysis_corners {
  foreach path [corner_libraries $liberty_corner] {
    read_liberty -corner $name $path
  }
}
read_technology
read_def $input_def
set ::clock_tree_built 1
set_timing_setup
set_layers

if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}
set drc_file [exec realpath $report_dir]/$stage.drc
file delete -force $drc_file
drt::check_drc -output_file $drc_file
set violations [router_violations $stage $drc_file]

# Wiring by metal alone: the base has no open, dead end or overlap, and the
# ECO adds none. The check is the tool's own, so it comes from
# FLOW_ECO_HOOKS, and without it the stage fails.
set hooks [setting_from_env FLOW_ECO_HOOKS ""]
if {$hooks ne "" && [file exists $hooks]} {
  source $hooks
  set wiring_faults [eco_wiring_faults]
} else {
  set wiring_faults -1
}
if {$wiring_faults != 0} {
  flag $stage "$wiring_faults faults of wiring (opens, dead ends, overlaps; -1 when the check did not run)"
}

save_stage $stage

extract_for_timing $stage
check_macros $stage
check_supply_pins $stage
check_port_buffers $stage
report_stage $stage
report_corner_stage $stage

# New cells must meet the slew and capacitance limits, which the base met
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_violations [regexp -all -line {\(VIOLATED\)} $limits]
if {$limit_violations > 0} {
  flag $stage "$limit_violations slew or capacitance limits missed"
  puts $limits
}
set handle [open $report_dir/$stage.rpt a]
puts $handle "\nrouter_violations $violations"
puts $handle "wiring_faults $wiring_faults"
puts $handle "limit_violations $limit_violations"
foreach earlier {eco_function eco_fix eco_hold} {
  if {[file exists $report_dir/$earlier.rpt]} {
    puts $handle "[string trim [exec cat $report_dir/$earlier.rpt]]"
  }
}
close $handle
finish_checks $stage
