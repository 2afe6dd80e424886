# Hand-off views of the final layout at one corner: SPEF and Liberty model
source [file join [file dirname [info script]] common.tcl]

set corner [string toupper [setting_from_env FLOW_VIEW_CORNER SS]]
set corner_name [string tolower $corner]
set stage views_$corner_name
set view_dir $flow_dir/views
file mkdir $view_dir
file delete -force $report_dir/$stage.checks

# The constraints less set_driving_cell, since the model would otherwise
# count the clock port's driver into every arc. The sourced files are
# filtered alike and stay beside the mode's file.
set sdc_dir $view_dir/sdc
file mkdir $sdc_dir
set removed 0
foreach path [glob [file dirname $sdc_file]/*.sdc] {
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr removed [expr {[llength $lines] - [llength $kept]}]
  set handle [open $sdc_dir/[file tail $path] w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
if {$removed == 0} {
  puts stderr "views: no set_driving_cell line in [file dirname $sdc_file], so the model would carry the drivers"
  exit 1
}
set sdc_file $sdc_dir/[file tail $sdc_file]

# One corner a session, so that no other corner's delays leak into the model
foreach path [corner_libraries $corner] {
  read_liberty $path
}
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set_timing_setup
set_layers

set spef_file $view_dir/${design_top}_$corner_name.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
read_spef $spef_file

set lib_file $view_dir/${design_top}_$corner_name.lib
write_timing_model -library_name ${design_top}_$corner_name $lib_file

set handle [open $report_dir/$stage.rpt w]
puts $handle "corner $corner"
puts $handle "spef $spef_file"
puts $handle "liberty $lib_file"
puts $handle [format "worst_setup_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $handle [format "worst_hold_slack_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $handle
finish_checks $stage
