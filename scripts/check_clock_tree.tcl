# Clock skew and insertion delay of each clock at one corner of the layout

source [file join [file dirname [info script]] layout_common.tcl]
start_check clock_tree
set corner [setting CHECK_CORNER]
set skew_limit_pct [setting CHECK_SKEW_MAX_PCT]
set platform [setting CHECK_PLATFORM]
set block [read_layout]

# Liberty of the corner
# The SRAMs have one typical view, which serves both corners.
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  fatal "unknown corner $corner"
}
set libraries [lsort [glob -nocomplain $platform/lib/*_[dict get $corner_tags $corner]_*.lib*]]
set sram_libraries [lsort [glob -nocomplain $platform/lib/fakeram*.lib]]
if {[llength $libraries] != 15 || [llength $sram_libraries] != 3} {
  fatal "expected 15 cell and 3 SRAM Liberty files for $corner in $platform/lib"
}
foreach library [concat $libraries $sram_libraries] {
  read_liberty $library
}

# Constraints with the tree built
set clock_tree_built 1
foreach sdc [split [setting CHECK_SDC]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The tree's own skew is measured, so the derates and uncertainty that the
# timing sign-off adds on top are taken out of this session.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# Clock gates sit ahead of their leaves on purpose, so their enable checks
# are kept out of the skew between registers.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] > 0} {
  set_disable_timing -from CLK -to ENA $clock_gates
  set_disable_timing -from CLK -to SE $clock_gates
}

# Parasitics: a given SPEF, else extraction of a routed layout, else an
# estimate from placement, which only serves before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics spef
} elseif {$routed} {
  # Timing sees the extraction only once it is read back as SPEF
  set spef [file join [setting CHECK_WORK] clock_tree_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting CHECK_RCX_RULES]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement_estimate
}
report_item parasitics_$corner $parasitics - info

# Clock pins of the SRAMs
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend sram_clock_pins [get_pins [$inst getName]/clk]
  }
}

proc clock_of {pin} {
  return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set period [get_property [get_clocks $clock] period]
  set limit [format %.1f [expr {$period * $skew_limit_pct / 100.0}]]
  set prefix ${clock}_$corner

  # Insertion delay over register and SRAM clock pins
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin $sram_clock_pins {
    if {$clock in [clock_of $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set sinks [dict values $sinks]
  if {[llength $sinks] == 0} {
    fatal "clock $clock reaches no register"
  }
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fatal "no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  report_item ${prefix}_sinks [llength $sinks] - info
  report_item ${prefix}_insertion_min_ps [format %.1f $earliest] - info
  report_item ${prefix}_insertion_max_ps [format %.1f $latest] - info
  report_item ${prefix}_arrival_spread_ps [format %.1f [expr {$latest - $earliest}]] - info

  # Skew between launch and capture registers and SRAMs of timed paths
  foreach check {setup hold} {
    with_output_to_variable text {
      report_clock_skew -clock $clock -$check
    }
    if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $text -> skew]} {
      fatal "no $check skew reported for $clock"
    }
    judge_max ${prefix}_${check}_skew_ps [format %.1f [expr {abs($skew)}]] $limit
  }
}
finish_check
