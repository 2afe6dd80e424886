# Timing-driven global placement
source [file join [file dirname [info script]] common.tcl]
set stage global_place
file delete -force $report_dir/$stage.checks

load_stage pdn

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
check_macros $stage
check_supply_pins $stage
report_stage $stage
save_stage $stage
finish_checks $stage
