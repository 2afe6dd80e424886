# Picture of an ECO layout with the spares that the connection list takes
# highlighted. Highlights need openroad's GUI mode.
source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env FLOW_IMAGE_STAGE eco]
set connections [setting_from_env FLOW_ECO_CONNECTIONS ""]
set picture [setting_from_env FLOW_IMAGE_OUT $flow_dir/reports/${stage}_eco_spares.png]
read_lef $platform_dir/$derived_tech_lef_name
foreach path [lsort [glob $platform_dir/lef/*.lef]] {
  read_lef $path
}
read_def $flow_dir/$stage.def

set taken {}
set handle [open $connections]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {eco_gate eco_spare_flop}} {
    lappend taken [lindex $line 1]
  }
}
close $handle

set marked 0
foreach name $taken {
  incr marked [select -type Inst -name $name -highlight 0]
}
if {$marked == 0 || $marked != [llength $taken]} {
  error "eco_image: $marked of [llength $taken] taken spares highlighted (not in the GUI mode?)"
}
puts "eco_image: $marked taken spares highlighted"

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]
save_image -area $area -width 1600 -display_option {Nets/Signal 0} -display_option {Nets/Clock 0} \
  -display_option {Nets/Power 0} -display_option {Nets/Ground 0} [file normalize $picture]
exit
