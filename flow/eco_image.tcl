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

# Taken spares in green with a label for each group, the S3 flops of
# eac_resolve in yellow and the register block in magenta
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set register_cells [select -type Inst -name u_csr.* -highlight 3]
set s3_flops [select -type Inst -name u_resolve.h* -highlight 2]
set marked 0
set groups {}
foreach name $taken {
  incr marked [select -type Inst -name $name -highlight 0]
  if {[regexp {^(spare_g\d+)_} $name -> group]} {
    dict lappend groups $group $name
  }
}
if {$marked == 0 || $marked != [llength $taken]} {
  error "eco_image: $marked of [llength $taken] taken spares highlighted (not in the GUI mode?)"
}
dict for {group names} $groups {
  set box [[$block findInst [lindex $names 0]] getBBox]
  set text "[string range $group 6 end]: [llength $names]"
  add_label -position [list [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]] \
    -anchor "bottom left" -color lime -size 14 $text
}
puts "eco_image: $marked taken spares highlighted in [dict size $groups] groups, $s3_flops S3 flops, $register_cells register block cells"

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]
save_image -area $area -width 1200 -display_option {Nets/Signal 0} -display_option {Nets/Clock 0} \
  -display_option {Nets/Power 0} -display_option {Nets/Ground 0} [file normalize $picture]
exit
