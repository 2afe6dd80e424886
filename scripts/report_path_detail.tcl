# Setup paths at SS in full: every cell with its place, load and wire
source [file join [file dirname [info script]] layout_common.tcl]
start_check path_detail

set platform [setting CHECK_PLATFORM]
set spef [setting PATH_SPEF]
set sdc [setting PATH_SDC]
# Start and end pins, one pair a path, as two lists of the same length
set from_pins [setting PATH_FROM]
set to_pins [setting PATH_TO]
if {[llength $from_pins] != [llength $to_pins]} {
  fatal "PATH_FROM has [llength $from_pins] pins and PATH_TO [llength $to_pins]"
}

foreach path [lsort [glob $platform/lib/asap7sc7p5t_*_SS_nldm_*]] {
  read_liberty $path
}
foreach master {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/$master.lib
}
set block [read_layout]
if {![file readable $spef]} {
  fatal "cannot read $spef"
}
read_spef $spef

# The port budgets count from the tree's mean arrival once this is set
set ::clock_tree_built 1
read_sdc $sdc
set scene [sta::cmd_scene]

# Masters changed in the timer alone, as instance and master pairs, to ask
# what a path would read with other cells. The wires and their parasitics
# stay as extracted, and nothing is written back to the layout.
if {[info exists ::env(PATH_SWAPS)] && $::env(PATH_SWAPS) ne ""} {
  foreach {instance master} $::env(PATH_SWAPS) {
    set cell [get_cells -quiet $instance]
    set lib_cell [get_lib_cells -quiet */$master]
    if {$cell eq {} || $lib_cell eq {}} {
      fatal "cannot swap $instance to $master"
    }
    puts "swap $instance [get_property $cell ref_name] -> $master"
    replace_cell $cell $lib_cell
  }
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {pin} {
  set inst [db_inst $pin]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre $inst]
  }
  return [list $x $y]
}

# Routed length of a net in DBU, summed over the segments of its wire. The
# swig wrapper gives dbWire's own length as a bare pointer, so the wire is
# decoded here.
proc routed_length {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  set total 0
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set last {}
    } elseif {$opcode in $points} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $total
}

# Threshold voltage from the master's suffix (R, L or SL)
proc flavor {master} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
    return other
  }
  return $suffix
}

proc worst_path {from_pins to_pins} {
  set ends [find_timing_paths -from $from_pins -to $to_pins -path_delay max]
  if {$ends eq {}} {
    fatal [format "no setup path from %s (%d pins) to %s (%d pins)" \
      [get_full_name [lindex $from_pins 0]] [llength $from_pins] [get_full_name [lindex $to_pins 0]] [llength $to_pins]]
  }
  return [lindex $ends 0]
}

# The pins may be patterns (count[*]), and the worst path between them is
# reported
proc report_path {from_pattern to_pattern} {
  global block scene

  set from_pins [get_pins -quiet $from_pattern]
  set to_pins [get_pins -quiet $to_pattern]
  if {$from_pins eq {} || $to_pins eq {}} {
    fatal "no pin matches $from_pattern or $to_pattern"
  }
  set path_end [worst_path $from_pins $to_pins]
  set from_pin [get_property $path_end startpoint]
  set to_pin [get_property $path_end endpoint]
  set start_instance [get_full_name [get_cells -of_objects $from_pin]]
  set end_instance [get_full_name [get_cells -of_objects $to_pin]]

  sta::redirect_string_begin
  report_checks -from $from_pin -to $to_pin -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4
  set text [sta::redirect_string_end]
  puts $text

  # Path objects go stale when another report runs, so the search is made again
  set path_end [worst_path $from_pin $to_pin]

  # Launch and capture clock pins, as the report gives them (slew, delay, time)
  set launch {}
  set capture {}
  set crpr 0
  set setup 0
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \^ (\S+)/CLK } $line -> time name]} {
      if {$name eq $start_instance && $launch eq {}} {
        set launch $time
      } elseif {$name eq $end_instance} {
        set capture $time
      }
    }
    regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> crpr
    regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+library setup time} $line -> setup
  }
  if {$launch eq {} || $capture eq {}} {
    fatal "no clock pin of $start_instance or $end_instance in the report"
  }

  # Stages of the data path. The points run from the launching flop's
  # output to the end pin, in ps. Consecutive points on one cell make its
  # delay (a full adder's sum output follows its carry output inside the
  # cell), and a step to another cell is a wire.
  set points [get_property $path_end points]
  set pins [lmap point $points {get_property $point pin}]
  set arrivals [lmap point $points {get_property $point arrival}]

  puts [format "%-44s %-22s %8s %8s %3s %7s %7s %7s %7s %7s" \
    cell master x_um y_um fo load_fF net_um hop_um cell_ps wire_ps]
  set totals {cell 0 wire 0 net 0 hop 0 gates 0 R 0 L 0 SL 0}
  set xs {}
  set ys {}
  set cell_delay [expr {[lindex $arrivals 0] - $launch}]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set previous [lindex $pins [expr {$index - 1}]]
    set step [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
    if {[get_cells -of_objects $pin] eq [get_cells -of_objects $previous]} {
      set cell_delay [expr {$cell_delay + $step}]
      continue
    }

    set net [get_nets -of_objects $previous]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set load_cap [expr {[$net capacitance $scene max] * 1e15}]
    set net_length [microns $block [routed_length [get_full_name $net]]]
    lassign [pin_place $previous] ox oy
    lassign [pin_place $pin] lx ly
    set hop [microns $block [expr {abs($ox - $lx) + abs($oy - $ly)}]]
    set cell [get_cells -of_objects $previous]
    set master [get_property $cell ref_name]
    lassign [centre [db_inst $previous]] cx cy
    lappend xs [microns $block $cx]
    lappend ys [microns $block $cy]

    puts [format "%-44s %-22s %8.3f %8.3f %3d %7.3f %7.2f %7.2f %7.1f %7.1f" \
      [get_full_name $cell] $master [microns $block $cx] [microns $block $cy] \
      $fanout $load_cap $net_length $hop $cell_delay $step]
    dict set totals cell [expr {[dict get $totals cell] + $cell_delay}]
    dict set totals wire [expr {[dict get $totals wire] + $step}]
    dict set totals net [expr {[dict get $totals net] + $net_length}]
    dict set totals hop [expr {[dict get $totals hop] + $hop}]
    if {[dict get $totals gates] > 0} {
      dict incr totals [flavor $master]
    }
    dict incr totals gates
    set cell_delay 0
  }

  set period [get_property [get_property $path_end endpoint_clock] period]
  set capture_arrival [expr {$capture - $period}]
  set skew [expr {$capture_arrival + $crpr - $launch}]
  set data_path [expr {[lindex $arrivals end] - $launch}]
  set slack [get_property $path_end slack]
  set box [format "%.1f..%.1f x %.1f..%.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

  # Skew is the capture clock pin's early arrival, less the period, with
  # the removed pessimism added back, against the launch clock pin.
  puts ""
  puts [format "launch_clock_ps     %.1f" $launch]
  puts [format "capture_clock_ps    %.1f early, %.1f pessimism removed" $capture_arrival $crpr]
  puts [format "skew_ps             %.1f" $skew]
  puts [format "gates               %d after the flop (%d R, %d L, %d SL)" [expr {[dict get $totals gates] - 1}] \
    [dict get $totals R] [dict get $totals L] [dict get $totals SL]]
  puts [format "cell_delay_ps       %.1f with the flop" [dict get $totals cell]]
  puts [format "wire_delay_ps       %.1f" [dict get $totals wire]]
  puts [format "data_path_ps        %.1f" $data_path]
  puts [format "setup_ps            %.1f" [expr {-$setup}]]
  puts [format "slack_ps            %.1f" $slack]
  puts [format "routed_net_um       %.1f" [dict get $totals net]]
  puts [format "driver_to_load_um   %.1f" [dict get $totals hop]]
  puts "cell_box_um         $box\n"

  return [format "%-60s %7.1f %7.1f %5d %4d %4d %4d %7.1f %6.1f %5.1f %6.1f  %s" \
    "[get_full_name $from_pin] -> [get_full_name $to_pin]" \
    $slack $data_path [expr {[dict get $totals gates] - 1}] \
    [dict get $totals R] [dict get $totals L] [dict get $totals SL] \
    [dict get $totals cell] [dict get $totals wire] $skew [dict get $totals net] $box]
}

# Worst setup path of the whole block, for the swaps above
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts [format "block_worst_setup_ps %.1f at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]

set summary {}
foreach from_pin $from_pins to_pin $to_pins {
  lappend summary [report_path $from_pin $to_pin]
}

puts [format "%-60s %7s %7s %5s %4s %4s %4s %7s %6s %5s %6s  %s" \
  path slack data gates R L SL cell wire skew net_um cell_box_um]
foreach line $summary {
  puts $line
}
finish_check
