# Clock tree figures and limits of one stage at one corner and mode
source [file join [file dirname [info script]] common.tcl]

set clock_stage [setting_from_env FLOW_CLOCK_STAGE final]
set corner [setting_from_env FLOW_CLOCK_CORNER SS]
set mode [file rootname [file tail $sdc_file]]
set stage clock_${clock_stage}_${mode}_[string tolower $corner]
file delete -force $report_dir/$stage.checks

# One corner a session, so that a pin's early and late arrival are both this corner's
foreach path [corner_libraries $corner] {
  read_liberty $path
}
read_db $flow_dir/$clock_stage.odb
set ::clock_tree_built 1
set_timing_setup
set_layers
stage_parasitics $clock_stage

set handle [open $report_dir/$stage.rpt w]
puts $handle "stage $clock_stage"
puts $handle "mode $mode"
puts $handle "corner $corner"

# Registers on port paths
set port_registers [port_register_instances]
set macros {}
foreach inst [macro_instances] {
  dict set macros [$inst getName] 1
}

set slew_limit [dict get $clock_slew_limit_ps $corner]
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {![get_property $clock is_propagated]} {
    flag $stage "$clock_name has no propagated clock tree"
    incr failures
    continue
  }

  # Registers of the tree, without macros and clock gates, as the limits count them
  set latencies {}
  set gate_latencies {}
  set macro_latencies {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      flag $stage "[get_full_name $pin] has no arrival of $clock_name"
      incr failures
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {[dict exists $macros [get_full_name $cell]]} {
      dict set macro_latencies [get_full_name $pin] [list $latency $slew]
    } elseif {[clock_gate_cell $cell]} {
      dict set gate_latencies [get_full_name $pin] $latency
    } else {
      dict set latencies [get_full_name $pin] $latency
    }
  }
  if {[dict size $latencies] == 0} {
    flag $stage "$clock_name reaches no register"
    incr failures
    continue
  }

  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set window [expr {min($port_skew_share * $period, $port_skew_floor_ps)}]

  # Registers on port paths against the mean
  set port_count 0
  set port_worst 0.0
  set port_worst_pin ""
  dict for {name latency} $latencies {
    set owner [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $port_registers $owner]} {
      continue
    }
    incr port_count
    set offset [expr {abs($latency - $mean)}]
    if {$offset > $port_worst} {
      set port_worst $offset
      set port_worst_pin $name
    }
  }

  puts $handle ""
  puts $handle "clock $clock_name"
  puts $handle [format "period_ps %.1f" $period]
  puts $handle "registers [dict size $latencies]"
  puts $handle [format "latency_mean_ps %.1f" $mean]
  puts $handle [format "latency_min_ps %.1f" $low]
  puts $handle [format "latency_max_ps %.1f" $high]
  puts $handle [format "register_spread_ps %.1f" [expr {$high - $low}]]
  puts $handle "port_registers $port_count"
  puts $handle [format "port_register_offset_ps %.1f %s" $port_worst $port_worst_pin]
  puts $handle [format "port_register_window_ps %.1f" $window]
  puts $handle [format "clock_pin_slew_ps %.1f %s" $worst_slew $worst_slew_pin]
  if {[dict size $gate_latencies]} {
    set gate_values [dict values $gate_latencies]
    puts $handle [format "clock_gates %d latency_ps %.1f to %.1f" [llength $gate_values] \
      [tcl::mathfunc::min {*}$gate_values] [tcl::mathfunc::max {*}$gate_values]]
  }
  set sram_window [expr {$sram_skew_share * $period}]
  set sram_outside {}
  dict for {name figures} $macro_latencies {
    lassign $figures latency slew
    set offset [expr {$latency - $mean}]
    puts $handle [format "macro %s latency_ps %.1f offset_ps %+.1f slew_ps %.1f" $name $latency $offset $slew]
    if {abs($offset) > $sram_window} {
      dict set sram_outside $name $offset
    }
  }

  if {$port_worst > $window} {
    flag $stage [format "%s: port register %s lies %.1f ps from the mean, over %.1f" \
      $clock_name $port_worst_pin $port_worst $window]
    incr failures
  }
  dict for {name offset} $sram_outside {
    flag $stage [format "%s: SRAM clock pin %s lies %+.1f ps from the mean, over %.1f" \
      $clock_name $name $offset $sram_window]
    incr failures
  }
  if {$slew_limit > 0 && $worst_slew > $slew_limit} {
    flag $stage [format "%s: clock pin slew %.1f ps at %s, over %.1f" \
      $clock_name $worst_slew $worst_slew_pin $slew_limit]
    incr failures
  }
}
puts $handle "\nclock_checks_failed $failures"
close $handle
report_clock_skew -digits 1 >> $report_dir/$stage.rpt
puts [exec cat $report_dir/$stage.rpt]
exit [expr {$failures > 0}]
