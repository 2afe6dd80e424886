# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
set stage_start [clock milliseconds]
set strict [expr {[setting_from_env FLOW_STRICT 0] ne "0"}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Cell Liberty of one corner (SS, FF or TT), then the SRAM views, which
# come last because the first library sets the time unit. The SRAMs have a
# typical view only, so every corner takes that one.
proc corner_libraries {corner} {
  global platform_dir sram_masters
  set paths [lsort [glob $platform_dir/lib/asap7sc7p5t_*_${corner}_nldm_*]]
  foreach master $sram_masters {
    lappend paths $platform_dir/lib/$master.lib
  }
  return $paths
}

proc read_libraries {} {
  foreach path [corner_libraries SS] {
    read_liberty $path
  }
}

proc read_technology {} {
  global platform_dir derived_tech_lef_name sram_masters
  read_lef $platform_dir/$derived_tech_lef_name
  foreach path [lsort [glob $platform_dir/lef/asap7sc7p5t_*.lef]] {
    read_lef $path
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Queries in the constraints that find nothing are listed, unless -quiet
set sdc_misses {}
set sdc_reading 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$command ::sta::flow_$command
  proc ::sta::$command {args} [string map [list @ $command] {
    set found [uplevel 1 [list ::sta::flow_@ {*}$args]]
    if {$::sdc_reading && $found eq {} && "-quiet" ni $args} {
      lappend ::sdc_misses "@ $args"
    }
    return $found
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

proc set_timing_setup {} {
  global sdc_file platform_dir dont_use_cells
  global sdc_reading sdc_misses stage
  set sdc_reading 1
  read_sdc $sdc_file
  set sdc_reading 0
  foreach miss $sdc_misses {
    flag $stage "constraint query matches nothing: $miss"
  }
  set sdc_misses {}
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Load the database that an earlier stage saved
proc load_stage {stage} {
  global flow_dir
  read_libraries
  read_db $flow_dir/$stage.odb
  set_timing_setup
  set_layers
}

proc save_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
  write_verilog $flow_dir/$stage.v
}

# Checks that end the run in strict mode and are listed otherwise
set check_failures {}

proc flag {stage message} {
  global check_failures report_dir
  lappend check_failures $message
  puts "FLOW-CHECK $stage: $message"
  set handle [open $report_dir/$stage.checks a]
  puts $handle $message
  close $handle
}

proc finish_checks {stage} {
  global check_failures strict stage_start report_dir
  set count [llength $check_failures]
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set handle [open $report_dir/$stage.rpt a]
  puts $handle [format "\nwall_time_s %.1f\nchecks_failed %d" $seconds $count]
  close $handle
  puts "FLOW-CHECK $stage: $count failed"
  exit [expr {$count > 0 && $strict}]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every cell's supply pins on the VDD and VSS nets
proc check_supply_pins {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 20} {
          flag $stage "supply pin [$inst getName]/[$mterm getName] not on $want"
        }
      }
    }
  }
  if {$open > 20} {
    flag $stage "[expr {$open - 20}] more supply pins unconnected"
  }
  return $open
}

# Every macro inside the core, on the manufacturing grid, fixed and clear of the others
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {![$inst isFixed]} {
      flag $stage "macro $name is not fixed"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      flag $stage "macro $name lies outside the core"
    }
    if {$grid > 0 && ($x1 % $grid || $y1 % $grid)} {
      flag $stage "macro $name is off the manufacturing grid"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        flag $stage "macro $name overlaps $other"
      }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
}

# Reserved inputs that the design leaves unread, by name, from the
# allowance of the sign-off configuration, so that the flow and sign-off
# excuse the same bits and no others
proc reserved_inputs {} {
  global unread_inputs_config
  set handle [open $unread_inputs_config r]
  set text [read $handle]
  close $handle
  set names {}
  foreach table [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
    if {![regexp {^allow\]\]} $table] || ![regexp {\nwhat = "unread_input"} $table]} {
      continue
    }
    if {![regexp {\nnames = \[(.*?)\]\s*\n} $table -> list]} {
      error "no names in an unread_input allowance of $unread_inputs_config"
    }
    foreach {whole name} [regexp -all -inline {"([^"]+)"} $list] {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "no unread_input allowance in $unread_inputs_config"
  }
  return $names
}

# Timing and size figures of a stage, and the checks that strict mode enforces
proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set path $report_dir/$stage.rpt

  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  # The timer also lists endpoints that only a set_max_delay bounds, so an
  # endpoint counts as unconstrained only while its setup slack is infinite.
  # Scan inputs stay open until the chains are stitched.
  set endpoints {}
  set bound_only 0
  set open_scan_inputs 0
  set reserved [reserved_inputs]
  set reserved_unread 0
  foreach name [unconstrained_endpoints $stage] {
    if {$name in $reserved} {
      incr reserved_unread
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [get_property $pins slack_max] ne "INF"} {
      incr bound_only
      continue
    }
    if {[regexp {^(.*)/SI$} $name -> owner]} {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
      }
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
    }
    lappend endpoints $name
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
  set wns [expr {min(0.0, $worst)}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]

  set handle [open $path w]
  puts $handle "stage $stage"
  puts $handle [format "core_area_um2 %.1f" $core_area]
  puts $handle [format "std_cell_area_um2 %.1f" $cell_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $handle "std_cells $cells"
  puts $handle [format "worst_slack_ns %.3f" $worst]
  puts $handle [format "wns_ns %.3f" $wns]
  puts $handle [format "tns_ns %.3f" $tns]
  puts $handle "unconstrained_endpoints [llength $endpoints]"
  puts $handle "bound_only_endpoints $bound_only"
  puts $handle "open_scan_inputs $open_scan_inputs"
  puts $handle "reserved_unread_inputs $reserved_unread"
  close $handle

  report_design_area >> $path
  report_checks -path_delay max -group_path_count 3 -format end >> $path
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $path
  puts [exec cat $path]

  if {[llength $endpoints] > 0} {
    flag $stage "[llength $endpoints] unconstrained timing endpoints, first: [lrange $endpoints 0 4]"
  }
}

# The timer lists them after its count line, one to a line
proc unconstrained_endpoints {stage} {
  global report_dir
  set path $report_dir/$stage.unconstrained
  check_setup -verbose -unconstrained_endpoints > $path
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set count 0
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {There (are|is) (\d+) unconstrained endpoint} $line -> verb count]} {
      continue
    }
    if {[regexp {^\[(INFO|WARNING) } $line]} {
      continue
    }
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend found $name
      continue
    }
    flag $stage "unparsed line in the unconstrained endpoint list: $line"
  }
  if {$count != [llength $found]} {
    flag $stage "unconstrained endpoint count $count does not match the [llength $found] listed"
  }
  return $found
}

# Track grid of a layer along one axis, as {offset pitch} in microns
proc track_pattern {block layer_name axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [micron $origin] [micron $step]]
}

# The one SRAM of a master whose name fits the pattern
proc find_macro {pattern master} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts stderr "floorplan: [llength $found] instances of $master match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

# Centre of the SRAM's signal pin column (x) and of its lowest pin (y), unplaced
proc pin_column {master} {
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength [lsort -unique $xs]] != 1} {
    puts stderr "floorplan: signal pins of [$master getName] are not in one column"
    exit 1
  }
  return [list [micron [lindex $xs 0]] [micron [lindex [lsort -integer $ys] 0]]]
}

# Port names of a pattern list, each bus in bit order
proc expand_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    if {$matched eq {}} {
      puts stderr "floorplan: no port matches $pattern"
      exit 1
    }
    foreach pair [lsort -integer -index 0 $matched] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}

# Stages after the clock tree
# Corners are read each with its own Liberty. Port budgets count from the
# tree's mean arrival once clock_tree_built is set, so the constraints are
# read after it.
proc load_stage_corners {stage {corners {}}} {
  global flow_dir analysis_corners
  if {$corners eq {}} {
    set corners $analysis_corners
  }
  define_corners {*}[dict keys $corners]
  dict for {name liberty_corner} $corners {
    foreach path [corner_libraries $liberty_corner] {
      read_liberty -corner $name $path
    }
  }
  read_db $flow_dir/$stage.odb
  set ::clock_tree_built 1
  set_timing_setup
  set_layers
}

proc routed_design {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extracted parasitics on a routed design, else estimates from the
# placement. A stage's own extraction is read again while it is newer than
# its database.
proc stage_parasitics {stage} {
  global flow_dir clock_wire_layer
  set spef $flow_dir/parasitics/$stage.spef
  if {[routed_design]} {
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $flow_dir/$stage.odb]} {
      read_spef $spef
    } else {
      extract_for_timing $stage
    }
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
}

# Extraction reaches the timer only through SPEF
proc extract_for_timing {stage} {
  global flow_dir extraction_rules
  file mkdir $flow_dir/parasitics
  set path $flow_dir/parasitics/$stage.spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $path
  read_spef $path
}

proc clock_gate_cell {cell} {
  global clock_gate_masters
  set master [get_name [get_property $cell liberty_cell]]
  foreach pattern $clock_gate_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Registers that a data port feeds or that feed an output port, as a dict of
# instance names
proc port_register_instances {} {
  set found {}
  set pins [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set found [get_full_name [get_property $pin instance]] 1
  }
  return $found
}

# Cells of each threshold voltage, without taps and fill
proc flavor_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [flavor_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
}

# Slack of one corner, in ns
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  return [list [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

# Figures of a stage after the tree: slack per corner, latency and skew per
# clock, limit violations and the threshold voltage mix. Appended to the
# stage's report.
proc report_corner_stage {stage} {
  global report_dir
  set path $report_dir/$stage.rpt
  set handle [open $path a]
  lassign [corner_slack ss max] setup_wns setup_tns
  lassign [corner_slack ff min] hold_wns hold_tns
  puts $handle ""
  puts $handle [format "setup_wns_ss_ns %.3f" $setup_wns]
  puts $handle [format "setup_tns_ss_ns %.3f" $setup_tns]
  puts $handle [format "hold_wns_ff_ns %.3f" $hold_wns]
  puts $handle [format "hold_tns_ff_ns %.3f" $hold_tns]
  lassign [corner_slack ss min] hold_wns_ss hold_tns_ss
  lassign [corner_slack ff max] setup_wns_ff setup_tns_ff
  puts $handle [format "hold_wns_ss_ns %.3f" $hold_wns_ss]
  puts $handle [format "setup_wns_ff_ns %.3f" $setup_wns_ff]
  set counts [flavor_counts]
  puts $handle "cells_by_flavor RVT [dict get $counts R] LVT [dict get $counts L] SLVT [dict get $counts SL]"
  puts $handle [format "slvt_share_pct %.2f" [expr {100.0 * [slvt_share]}]]
  foreach kind {max_slew max_capacitance max_fanout} {
    with_output_to_variable text [list report_check_types -$kind -violators]
    puts $handle "${kind}_violations [regexp -all -line {\(VIOLATED\)} $text]"
  }
  close $handle

  foreach corner {ss ff} {
    with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
    set handle [open $path a]
    puts $handle "\nclock latency at $corner\n$text"
    close $handle
    report_clock_skew -scenes $corner -digits 1 >> $path
  }
  report_checks -path_delay max -scenes ss -group_path_count 3 -format end >> $path
  report_checks -path_delay min -scenes ff -group_path_count 3 -format end >> $path
  report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $path
  check_slvt_share $stage
}

proc check_slvt_share {stage} {
  global slvt_share_max
  if {[slvt_share] > $slvt_share_max} {
    flag $stage [format "SLVT cells are %.2f%% of the cells, over %.2f%%" \
      [expr {100.0 * [slvt_share]}] [expr {100.0 * $slvt_share_max}]]
  }
}

# Setup repair at the slow corner with LVT and RVT cells, then with SLVT
# cells too if setup still fails, then hold repair at the fast corner with
# the delay cells freed
proc repair_corners {stage} {
  global slvt_cells hold_cells hold_margin setup_margin
  set_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin
  if {[lindex [corner_slack ss max] 0] < 0} {
    puts "$stage: setup still fails without SLVT cells, repairing with them"
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin $setup_margin
    set_dont_use $slvt_cells
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}

# Ports whose net has loads, each with its fault: an input that drives more
# or other than one buffer, or an output that a cell other than a buffer drives
proc unbuffered_ports {} {
  global port_buffer_masters
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set masters {}
    foreach iterm $iterms {
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        lappend masters [[[$iterm getInst] getMaster] getName]
      }
    }
    set buffered [expr {[llength $masters] == 1 || [$bterm getIoType] ne "INPUT"}]
    foreach master $masters {
      set known 0
      foreach pattern $port_buffer_masters {
        if {[string match $pattern $master]} {
          set known 1
        }
      }
      if {!$known} {
        set buffered 0
      }
    }
    if {!$buffered} {
      dict set found [$bterm getName] $masters
    }
  }
  return $found
}

proc check_port_buffers {stage} {
  set missing [unbuffered_ports]
  set count [dict size $missing]
  if {$count > 0} {
    set first [lrange [dict keys $missing] 0 4]
    flag $stage "$count ports without a buffer, first: $first"
  }
  return $count
}

# A buffer on every port with loads. buffer_ports leaves out clocks and
# inputs under case analysis, so the rest get one each by insert_buffer.
proc buffer_all_ports {} {
  global port_buffer
  buffer_ports -buffer_cell $port_buffer
  set block [ord::get_db_block]
  set clock_ports {}
  foreach port [all_inputs] {
    lappend clock_ports [get_full_name $port]
  }
  foreach port [all_inputs -no_clocks] {
    set clock_ports [lsearch -all -inline -exact -not $clock_ports [get_full_name $port]]
  }
  dict for {name masters} [unbuffered_ports] {
    if {$name in $clock_ports} {
      continue
    }
    set bterm [$block findBTerm $name]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer
  }

  # Timing repair may remove a port buffer or turn it into an inverter pair,
  # so the nets between the ports and their buffers are held as they are. The
  # buffers themselves can still be resized.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[llength [$net getITerms]] > 0} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Violations in the router's report, one 'violation type' line each. A
# missing report counts as a failure, never as a clean route.
proc router_violations {stage path} {
  if {![file exists $path]} {
    flag $stage "no router report at $path"
    return -1
  }
  set handle [open $path r]
  set count [regexp -all -line {violation type} [read $handle]]
  close $handle
  if {$count > 0} {
    flag $stage "$count router violations, see $path"
  }
  return $count
}

# SRAM clock gates: every clock gate whose output net reaches the clock pin
# of a macro, as pairs of gate and macro pin
proc sram_clock_gates {} {
  global clock_gate_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set gate 0
    foreach pattern $clock_gate_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set gate 1
      }
    }
    if {!$gate} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set owner [$load getInst]
        if {![[$owner getMaster] isBlock]} {
          continue
        }
        set pin [get_pins -quiet "[$owner getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
          lappend found $inst $load
        }
      }
    }
  }
  return $found
}

# Manhattan distance in microns from a cell's centre to a pin
proc pin_distance {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  return [micron [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
}

# Put a cell on the row site whose centre lies nearest to a pin. The rows
# stop at the macro halos, so the site is always outside them. The cell is
# left PLACED for the legalizer.
proc place_near_pin {inst iterm} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    if {$last < $first} {
      continue
    }
    set x [expr {$first + $pitch * round(double($pin_x - $width / 2 - $first) / $pitch)}]
    set x [expr {min($last - ($last - $first) % $pitch, max($first, $x))}]
    set y [$box yMin]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
