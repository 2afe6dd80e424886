# Slew and load repair, then legal placement
source [file join [file dirname [info script]] common.tcl]
set stage detail_place
file delete -force $report_dir/$stage.checks

load_stage scan_stitch

# SRAM clock gates at their macro pins
# Global placement leaves each gate near its enable logic, up to some 30 um
# from the macro, and that wire adds slew and delay behind the gate. Each
# gate goes on the nearest row site, and the legalizer only settles it.
set sram_gates [sram_clock_gates]
foreach {gate pin} $sram_gates {
  place_near_pin $gate $pin
}
set ungated [expr {[llength [macro_instances]] - [llength $sram_gates] / 2}]
if {$ungated != 0} {
  flag $stage "$ungated SRAM clock pins not found behind a clock gate"
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}

# Congestion estimate: a global route that may overflow, and the count of
# gcell edges over capacity in its report
set congestion_file $report_dir/$stage.congestion
file delete -force $congestion_file
if {[catch {global_route -allow_congestion -verbose -congestion_report_file $congestion_file} message]} {
  flag $stage "global route failed: $message"
}
set congested 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file r]
  set congested [regexp -all {violation type} [read $handle]]
  close $handle
}

estimate_parasitics -placement
check_macros $stage
check_supply_pins $stage
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flag $stage "$net grid: $message"
  }
}
report_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\ncongested_gcell_edges $congested"
puts $handle "sram_clock_gates [expr {[llength $sram_gates] / 2}]"
foreach {gate pin} $sram_gates {
  set distance [pin_distance $gate $pin]
  puts $handle [format "sram_clock_gate %s distance_um %.2f" [$gate getName] $distance]
  if {$distance > $sram_gate_distance_max} {
    flag $stage [format "clock gate %s lies %.2f um from its SRAM pin, over %.2f" \
      [$gate getName] $distance $sram_gate_distance_max]
  }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$stage.rpt

save_stage $stage
finish_checks $stage
