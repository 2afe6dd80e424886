# Hold repair of the ECO's routed layout: a new delay cell before each pin
# that misses hold at the fast corner, placed beside it, with only the nets
# that it changes or covers routed again
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set stage eco_fix
file delete -force $report_dir/$stage.checks

set input_def [setting_from_env FLOW_ECO_ROUTE_IN $flow_dir/eco_spliced.def]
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
extract_for_timing $stage
set block [ord::get_db_block]

# Delay cells by the hold they add at the fast corner, smallest first. The
# timer works in ps here, as the Liberty does.
set touched {}
set new_insts {}
set fix_margin 5.0
set delays {12 HB1xp67_ASAP7_75t_R 24 HB2xp67_ASAP7_75t_R 36 HB3xp67_ASAP7_75t_R 1000 HB4xp67_ASAP7_75t_R}
set ends [find_timing_paths -path_delay min -corner ff -slack_max $fix_margin -group_path_count 1000 -endpoint_path_count 1]
set serial 0
foreach end $ends {
  set pin [get_property $end endpoint]
  set deficit [expr {$fix_margin - [get_property $end slack]}]
  foreach {covers cell} $delays {
    if {$deficit <= $covers} {
      break
    }
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getNet]
  set place [[$iterm getInst] getLocation]
  incr serial
  set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [micron [lindex $place 0]] [micron [lindex $place 1]]] \
    -buffer_name eco_hold_$serial -net_name eco_hold_net_$serial]
  set inst [$block findInst [get_full_name $buffer]]
  lappend new_insts $inst
  dict set touched [$old getName] 1
  dict set touched [[$iterm getNet] getName] 1
  puts "eco_fix: $cell before [get_full_name $pin], slack [format %.1f [get_property $end slack]] ps"
}

if {$new_insts ne {}} {
  set blocked [place_new_cells $new_insts]
  puts "eco_fix: [llength $new_insts] delay cells, $blocked nets over them routed again"
}
release_touched $flow_dir/eco_fix_touched.txt
write_def $flow_dir/$stage.def

set handle [open $report_dir/$stage.rpt w]
puts $handle "hold_cells_added [llength $new_insts]"
puts $handle "nets_touched [dict size $touched]"
close $handle
finish_checks $stage
