# Plain constraints of one mode at one corner for the hand-off
source [file join [file dirname [info script]] common.tcl]

set corner [string toupper [setting_from_env FLOW_VIEW_CORNER SS]]
set corner_name [string tolower $corner]
set mode [setting_from_env FLOW_SDC_MODE func]
set view_stage [setting_from_env FLOW_VIEW_STAGE eco]
set view_dir [setting_from_env FLOW_VIEW_DIR $flow_dir/views]
set view_top [setting_from_env FLOW_VIEW_TOP $design_top]
set stage sdc_${mode}_$corner_name
file delete -force $report_dir/$stage.checks $report_dir/$stage.rpt

foreach path [corner_libraries $corner] {
  read_liberty $path
}
read_db $flow_dir/$view_stage.odb
if {[[ord::get_db_block] getName] ne $view_top} {
  puts stderr "handoff_sdc: $flow_dir/$view_stage.odb holds [[ord::get_db_block] getName], not $view_top"
  exit 1
}
set_layers
set spef_file $view_dir/${view_top}_$corner_name.spef
read_spef $spef_file

# The mode's own file, read after the tree as every stage since cts reads it
set sdc_file [file dirname $sdc_file]/$mode.sdc
set ::clock_tree_built 1
set_timing_setup

set work_dir $flow_dir/handoff_sdc
file mkdir $work_dir
set written_file $work_dir/${mode}_$corner_name.written.sdc
write_sdc -digits 4 $written_file

# A port delay with -reference_pin counts from the clock's arrival at that
# register, so against the clock port the figure takes that arrival in. An
# input's -max and an output's -min take the late arrival and the other two
# the early one, as a register's setup and hold checks would. The sign-off
# timer reads an output's reference pin the other way round, which is the
# optimistic side.
set arrivals {}
proc reference_arrival {name side} {
  global arrivals
  if {![dict exists $arrivals $name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts stderr "handoff_sdc: reference pin $name not found"
      exit 1
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $early <= 0 || $late < $early} {
      puts stderr "handoff_sdc: no clock arrival at $name (early $early, late $late)"
      exit 1
    }
    dict set arrivals $name [list $early $late]
  }
  lassign [dict get $arrivals $name] early late
  return [expr {$side eq "late" ? $late : $early}]
}

# Timing is brought up to date before the arrivals are read
set worst_setup [sta::worst_slack_cmd max]

set delay_pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (-clock \[get_clocks \{[^\}]+\}\]) (-min|-max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
set handle [open $written_file r]
set lines [split [read $handle] "\n"]
close $handle
set converted 0
set plain {}
foreach line $lines {
  if {[string first -reference_pin $line] < 0} {
    lappend plain $line
    continue
  }
  if {![regexp $delay_pattern $line -> command value clock side add pin ports]} {
    puts stderr "handoff_sdc: unread line in $written_file: $line"
    exit 1
  }
  switch -- "$command $side" {
    "set_input_delay -max"  { set value [expr {$value + [reference_arrival $pin late]}] }
    "set_input_delay -min"  { set value [expr {$value + [reference_arrival $pin early]}] }
    "set_output_delay -max" { set value [expr {$value - [reference_arrival $pin early]}] }
    "set_output_delay -min" { set value [expr {$value - [reference_arrival $pin late]}] }
  }
  lappend plain [format "%s %.4f %s %s %s%s" $command $value $clock $side $add $ports]
  incr converted
}
if {$converted == 0} {
  puts stderr "handoff_sdc: no port delay with a reference pin in $written_file, so the budgets do not follow the tree"
  exit 1
}

set sdc_out $view_dir/${view_top}_${mode}_$corner_name.sdc
set handle [open $sdc_out w]
puts $handle "# $view_top, $mode mode at $corner, in ps and fF"
puts $handle "# Port delays include this corner's clock tree: time each corner with its own file."
puts $handle "# From [file tail $flow_dir/$view_stage.odb], [file tail $spef_file] and [file tail $sdc_file]"
puts $handle [join $plain "\n"]
close $handle

set handle [open $report_dir/$stage.rpt w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "sdc $sdc_out"
puts $handle "port_delays_rewritten $converted"
puts $handle [format "worst_setup_slack_ns %.3f" [expr {$worst_setup * 1e9}]]
dict for {name times} $arrivals {
  puts $handle [format "reference %s early_ps %.2f late_ps %.2f" $name {*}$times]
}
close $handle
finish_checks $stage
