# Layout picture of a stage's DEF
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_IMAGE_STAGE)
read_lef $platform_dir/$derived_tech_lef_name
foreach path [lsort [glob $platform_dir/lef/*.lef]] {
  read_lef $path
}
read_def $flow_dir/$stage.def

# The supply grid hides the cells, so it shows only in the grid stage's picture
set grid_stage [expr {$stage eq "pdn"}]
# A first session has no window size yet, so the area is given
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]
save_image -area $area -width 1600 \
  -display_option [list Nets/Power $grid_stage] -display_option [list Nets/Ground $grid_stage] \
  [file normalize $flow_dir/reports/$stage.png]
exit
