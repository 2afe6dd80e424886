# Unconstrained endpoints, port buffers, SLVT share and router report of a saved stage
source [file join [file dirname [info script]] common.tcl]
set check_stage [setting_from_env FLOW_CHECK_STAGE final]
set slvt_share_max [setting_from_env FLOW_SLVT_SHARE_MAX $slvt_share_max]
set drc_file [setting_from_env FLOW_CHECK_DRC $report_dir/$check_stage.drc]
set stage check_$check_stage
file delete -force $report_dir/$stage.checks

# Stages from the tree on are read as they were checked, with the port
# budgets counted from the tree's mean arrival
if {$check_stage in {cts global_route detail_route final eco}} {
  load_stage_corners $check_stage
} else {
  load_stage $check_stage
}
report_stage $stage
check_port_buffers $stage
check_slvt_share $stage
router_violations $stage $drc_file
puts "check_stage: $check_stage, [llength $check_failures] failed"
exit [expr {[llength $check_failures] > 0}]
