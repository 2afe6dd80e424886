# Hold delay cells of a stage by endpoint class, with the fast corner's paths
source [file join [file dirname [info script]] common.tcl]

set hold_stage [setting_from_env FLOW_HOLD_STAGE eco]
set stage hold_classes_$hold_stage
file delete -force $report_dir/$stage.checks

foreach path [corner_libraries FF] {
  read_liberty $path
}
read_db $flow_dir/$hold_stage.odb
set ::clock_tree_built 1
set_timing_setup
set_layers
stage_parasitics $hold_stage

# Cells that hold repair inserted, by their instance name
proc hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Sinks at the end of a chain of hold cells, as instance and pin or port name
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[hold_cell $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend sinks {*}[chain_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list {} [$bterm getName] port]
  }
  return $sinks
}

# First driver ahead of a chain of hold cells
proc chain_source {inst} {
  while {1} {
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set driver {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      set bterms [$input getBTerms]
      return [list {} [[lindex $bterms 0] getName] port]
    }
    set driver_inst [$driver getInst]
    if {![hold_cell $driver_inst]} {
      return [list [$driver_inst getName] [[$driver getMTerm] getName] [[$driver_inst getMaster] getName]]
    }
    set inst $driver_inst
  }
}

proc macro_master {name} {
  return [string match fakeram* $name]
}

# Class of a chain, from its source and its sinks. The first rule that fits wins.
proc chain_class {source sinks} {
  lassign $source source_inst source_pin source_master
  foreach sink $sinks {
    if {[macro_master [lindex $sink 2]]} {
      return sram_input
    }
  }
  foreach sink $sinks {
    if {[lindex $sink 1] eq "SI"} {
      return scan_shift
    }
  }
  if {[macro_master $source_master]} {
    return sram_output
  }
  if {$source_master eq "port" || [string match input* $source_inst]} {
    return input_port
  }
  foreach sink $sinks {
    if {[lindex $sink 2] eq "port" || [string match output* [lindex $sink 0]]} {
      return output_port
    }
  }
  foreach sink $sinks {
    if {[string match *sync* [lindex $sink 0]]} {
      return synchronizer
    }
  }
  foreach sink $sinks {
    if {[string match ICG* [lindex $sink 2]]} {
      return clock_gate_enable
    }
  }
  return register
}

set classes {sram_input scan_shift sram_output input_port output_port synchronizer clock_gate_enable register}
foreach class $classes {
  dict set cells $class 0
  dict set endpoints $class {}
}

set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr total
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set sinks [chain_sinks [$iterm getNet]]
    }
  }
  set class [chain_class [chain_source $inst] $sinks]
  dict incr cells $class
  foreach sink $sinks {
    dict lappend endpoints $class [join [lrange $sink 0 1] /]
  }
}

set handle [open $report_dir/$stage.rpt w]
puts $handle "stage $hold_stage"
puts $handle "hold_cells $total"
puts $handle [format "%-18s %8s %10s %14s" class cells endpoints worst_hold_ps]
foreach class $classes {
  set unique [lsort -unique [dict get $endpoints $class]]
  dict set endpoints $class $unique
  set worst {}
  foreach name $unique {
    if {[string match /* $name]} {
      set pin [get_ports [string range $name 1 end]]
    } else {
      set pin [get_pins $name]
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set shown [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}]
  puts $handle [format "%-18s %8d %10d %14s" $class [dict get $cells $class] [llength $unique] $shown]
}

# One path of each class through its hold cells, at the fast corner
foreach class $classes {
  set unique [dict get $endpoints $class]
  if {$unique eq {}} {
    continue
  }
  set name [lindex $unique 0]
  puts $handle "\n$class: example endpoint $name"
  if {[string match /* $name]} {
    set pin [get_ports [string range $name 1 end]]
  } else {
    set pin [get_pins $name]
  }
  with_output_to_variable text [list report_checks -path_delay min -to $pin -fields {slew cap} -digits 1]
  puts $handle $text
}
close $handle
finish_checks $stage
