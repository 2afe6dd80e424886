# Port timing of the hand-off at one corner, through the model or the flat netlist

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "handoff_timing: $name is not set"
    exit 1
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "handoff_timing: $path is missing or empty"
    exit 1
  }
  return $path
}

set side [setting READBACK_SIDE]
set handoff_dir [setting READBACK_HANDOFF build/handoff]
set platform_dir [setting READBACK_PLATFORM]
set corner [string toupper [setting READBACK_CORNER SS]]
set corner_name [string tolower $corner]
set top [setting READBACK_TOP churn_eac]
set sdc_file [need_file [setting READBACK_SDC $handoff_dir/${top}_func_$corner_name.sdc]]
set summary_file [setting READBACK_SUMMARY]
set ports_file [setting READBACK_PORTS_CSV none]
set work_dir [file dirname $summary_file]
set interface_patterns {lookup_* send_* miss_* fill_* inval_* csr_*}
file mkdir $work_dir
set_thread_count [setting READBACK_THREADS 2]

read_lef [need_file $platform_dir/asap7_tech_7lm.lef]

if {$side eq "model"} {
  set lef_file [need_file $handoff_dir/$top.lef]
  set model_file [need_file [setting READBACK_LIBERTY $handoff_dir/${top}_$corner_name.lib]]
  read_lef $lef_file
  read_liberty $model_file
  # The drivers that the constraints name
  foreach path [glob $platform_dir/lib/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*] {
    read_liberty $path
  }

  # One instance under a top with the LEF's pins as its ports
  set handle [open $lef_file r]
  set lef [read $handle]
  close $handle
  set buses {}
  foreach {whole name direction} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\S+) ;\n    USE SIGNAL ;} $lef] {
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set verilog_direction [dict get {INPUT input OUTPUT output INOUT inout} $direction]
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] known_direction width
      dict set buses $base [list $known_direction [expr {max($width, $bit + 1)}]]
    } else {
      dict set buses $base [list $verilog_direction [expr {$bit + 1}]]
    }
  }
  if {[dict size $buses] == 0} {
    puts stderr "handoff_timing: no signal pin in $lef_file"
    exit 1
  }
  set wrapper_file $work_dir/${top}_top.v
  set handle [open $wrapper_file w]
  puts $handle "module ${top}_top ([join [dict keys $buses] {, }]);"
  dict for {name shape} $buses {
    lassign $shape direction width
    puts $handle [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $handle "  $top u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper_file
  link_design ${top}_top

  # The boundary of the block's constraints: the lines that name only clocks
  # and ports. The global derates stay, as the chip applies its own to every
  # instance, and the model's delay arcs carry none of the block's.
  # READBACK_MODEL_DERATES=0 leaves them out, to show what they are worth.
  set model_derates [setting READBACK_MODEL_DERATES 1]
  set handle [open $sdc_file r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set boundary_file $work_dir/${top}_boundary_$corner_name.sdc
  set handle [open $boundary_file w]
  set commands 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]
        || [regexp {get_(pins|cells|nets|lib_cells)} $line]
        || (!$model_derates && [string match set_timing_derate* $line])} {
      continue
    }
    puts $handle $line
    incr commands
  }
  close $handle
  if {$commands == 0} {
    puts stderr "handoff_timing: no clock or port constraint in $sdc_file"
    exit 1
  }
  read_sdc $boundary_file
} elseif {$side eq "flat"} {
  foreach path [lsort [glob $platform_dir/lef/*.lef]] {
    read_lef $path
  }
  foreach path [lsort [glob $platform_dir/lib/asap7sc7p5t_*_${corner}_nldm_*]] {
    read_liberty $path
  }
  # The SRAMs have a typical view only, at every corner
  foreach path [lsort [glob $platform_dir/lib/fakeram*.lib]] {
    read_liberty $path
  }
  read_verilog [need_file $handoff_dir/${top}_sim.v]
  link_design $top
  read_spef [need_file $handoff_dir/${top}_$corner_name.spef]
  # Constraints that source the sign-off helper count the port budgets from
  # the tree once it is built
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # Registers next to the ports, which must leave no SRAM pin at a port
  set port_ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set sram_pins 0
  foreach pin $port_ends {
    if {![get_property $pin is_port]
        && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr sram_pins
    }
  }
} else {
  puts stderr "handoff_timing: READBACK_SIDE is model or flat, not $side"
  exit 1
}

# Worst setup and hold slack of the paths that start or end at each port of
# the interfaces, or none where no path does
proc worst_slack {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

set rows {}
if {$ports_file ne "none"} {
  foreach pattern $interface_patterns {
    foreach port [get_ports $pattern] {
      set direction [get_property $port direction]
      lappend rows [list [get_full_name $port] $direction \
        [worst_slack $port $direction max] [worst_slack $port $direction min]]
    }
  }
  if {[llength $rows] == 0} {
    puts stderr "handoff_timing: no interface port found"
    exit 1
  }
  set handle [open $ports_file w]
  puts $handle "port,direction,setup_slack_ps,hold_slack_ps"
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $handle [join $row ,]
  }
  close $handle
}

set summary [list \
  "side $side" \
  "corner $corner" \
  "constraints $sdc_file" \
  "instances [llength [get_cells *]]" \
  [format "worst_setup_slack_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format "worst_hold_slack_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  "ports_timed [llength $rows]"]
if {$side eq "flat"} {
  lappend summary "port_path_ends [llength $port_ends]" "sram_pins_at_port_path_ends $sram_pins"
}
set handle [open $summary_file w]
puts $handle [join $summary "\n"]
close $handle
puts "handoff_timing: [join $summary {, }]"
