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
set options [list -display_option [list Nets/Power $grid_stage] -display_option [list Nets/Ground $grid_stage]]
set picture $flow_dir/reports/$stage.png

# Spare groups in the highlight colour, with the wires hidden so that they
# show on a routed layout too. Highlights need the GUI mode, and a picture
# without them would pass for one with no spares, so the run stops instead.
# The GUI mode drops the status of exit, so this stops with an error.
if {[setting_from_env FLOW_IMAGE_SPARES 0] ne "0"} {
  set marked [select -type Inst -name spare_g* -highlight 4]
  if {$marked == 0} {
    error "image: no spare cells highlighted in $stage (no spares, or not in the GUI mode)"
  }
  puts "image: $marked spare cells highlighted"
  lappend options -display_option {Nets/Signal 0} -display_option {Nets/Clock 0}
  set picture $flow_dir/reports/${stage}_spares.png
}

# A first session has no window size yet, so the area is given
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]
save_image -area $area -width 1600 {*}$options [file normalize $picture]
exit
