# Setup at SS and hold at FF of every path that ends at a pin the ECO rewired
source [file join [file dirname [info script]] common.tcl]
set stage eco_paths

set input_def [setting_from_env FLOW_ECO_PATHS_DEF ""]
set endpoints_file [setting_from_env FLOW_ECO_ENDPOINTS $flow_dir/eco_endpoints.txt]
set tag [setting_from_env FLOW_ECO_PATHS_TAG routed]
if {$input_def eq "" || ![file exists $input_def] || ![file exists $endpoints_file]} {
  puts stderr "eco_paths: FLOW_ECO_PATHS_DEF and $endpoints_file must exist"
  exit 1
}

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

# Before routing the new nets have no wire, so every net is timed by its
# placement; after routing the wires are extracted
if {$tag eq "placed"} {
  estimate_parasitics -placement
} else {
  extract_for_timing $stage
}

set handle [open $report_dir/eco_paths_$tag.rpt w]
puts $handle [format "%-44s %10s %10s  %s" endpoint setup_ss hold_ff "worst setup start"]
set worst_setup 1e9
set worst_hold 1e9
foreach line [split [string trim [exec cat $endpoints_file]] \n] {
  lassign $line inst pin
  set name "[string map {\\ {}} $inst]/$pin"
  set found [get_pins -quiet $name]
  if {$found eq {}} {
    puts stderr "eco_paths: no pin $name"
    exit 1
  }
  set late [find_timing_paths -to $found -path_delay max -corner ss -group_path_count 1]
  set early [find_timing_paths -to $found -path_delay min -corner ff -group_path_count 1]
  if {$late eq {} || $early eq {}} {
    puts stderr "eco_paths: $name is not timed"
    exit 1
  }
  # One path comes back for each path group (the held access has one of its
  # own), so the worst of them counts
  set setup 1e9
  foreach path $late {
    if {[get_property $path slack] < $setup} {
      set setup [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  set hold 1e9
  foreach path $early {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $handle [format "%-44s %10.1f %10.1f  %s" $name $setup $hold $start]
}
puts $handle [format "\nworst_setup_ss_ps %.1f\nworst_hold_ff_ps %.1f" $worst_setup $worst_hold]
close $handle
puts "eco_paths: $tag, worst setup at SS [format %.1f $worst_setup] ps, worst hold at FF [format %.1f $worst_hold] ps"
