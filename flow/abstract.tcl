# LEF abstract of the final layout
source [file join [file dirname [info script]] common.tcl]
set stage abstract
file delete -force $report_dir/$stage.checks

load_stage final
file mkdir $flow_dir/views
write_abstract_lef $flow_dir/views/$design_top.lef
finish_checks $stage
