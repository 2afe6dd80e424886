# SPEF and Liberty model of the post-ECO layout at one corner
source [file join [file dirname [info script]] common.tcl]

set corner [string toupper [setting_from_env FLOW_VIEW_CORNER SS]]
set corner_name [string tolower $corner]
set view_stage [setting_from_env FLOW_VIEW_STAGE eco]
set view_dir [setting_from_env FLOW_VIEW_DIR $flow_dir/views]
set view_top [setting_from_env FLOW_VIEW_TOP $design_top]
set stage views_$corner_name
file mkdir $view_dir
file delete -force $report_dir/$stage.checks $report_dir/$stage.rpt

# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output delays and hides hold misses at the top.
foreach path [corner_libraries $corner] {
  read_liberty $path
}
read_db $flow_dir/$view_stage.odb
if {[[ord::get_db_block] getName] ne $view_top} {
  puts stderr "views: $flow_dir/$view_stage.odb holds [[ord::get_db_block] getName], not $view_top"
  exit 1
}
set_layers

# Parasitics
set spef_file $view_dir/${view_top}_$corner_name.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
read_spef $spef_file

# Constraints without set_driving_cell, since the model would otherwise count
# the clock port's driver into every arc. The files that the mode sources are
# filtered alike and lie beside it. They are read after the SPEF, so that the
# port budgets take this corner's extracted clock tree.
set sdc_dir $flow_dir/handoff_sdc/model_$corner_name
file delete -force $sdc_dir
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
# The helper that reads the clock periods goes along unchanged
foreach path [glob [file dirname $sdc_file]/*.tcl] {
  file copy $path $sdc_dir
}
set sdc_file $sdc_dir/[file tail $sdc_file]
set ::clock_tree_built 1
set_timing_setup

# Liberty model
set lib_file $view_dir/${view_top}_$corner_name.lib
write_timing_model -library_name ${view_top}_$corner_name $lib_file

set handle [open $lib_file r]
set model [read $handle]
close $handle
set model_pins [regexp -all {\n\s*pin\s*\(} $model]
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {![regexp "\n\\s*cell\\s*\\(\"?$view_top\"?\\)" $model] || $model_pins != $ports} {
  puts stderr "views: $lib_file holds $model_pins pins of $view_top, the block has $ports signal ports"
  exit 1
}

# SRAM timing behind the ports
# The SRAM views are typical only, so any arc that depends on them is an
# estimate, and the model says which ports have one.
set sram_ports {}
set macro_names [lmap inst [macro_instances] {$inst getName}]
foreach port [all_inputs -no_clocks] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {![get_property $pin is_port] && [get_full_name [get_property $pin instance]] in $macro_names} {
      lappend sram_ports [get_full_name $port]
      break
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_port] && [get_full_name [get_property $pin instance]] in $macro_names} {
      lappend sram_ports [get_full_name $port]
      break
    }
  }
}
if {$sram_ports eq {}} {
  set note "No arc of this model starts or ends at an SRAM, since every port is registered inside the block. The block's own paths to and from its SRAMs rest on their typical-only timing views (derated 10%) and are estimates."
} else {
  set note "Estimates: the arcs of [join $sram_ports {, }] depend on the SRAMs' typical-only timing views (derated 10%)."
}
set handle [open $lib_file w]
puts $handle "/* $view_top timing model, corner $corner. $note */"
puts -nonewline $handle $model
close $handle

set handle [open $report_dir/$stage.rpt w]
puts $handle "corner $corner"
puts $handle "database $flow_dir/$view_stage.odb"
puts $handle "spef $spef_file"
puts $handle "liberty $lib_file"
puts $handle "model_pins $model_pins"
puts $handle "signal_ports $ports"
puts $handle "sram_dependent_ports [llength $sram_ports]"
puts $handle [format "worst_setup_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $handle [format "worst_hold_slack_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $handle
finish_checks $stage
