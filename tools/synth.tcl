# Synthesis at the slow corner, run from tools.mk

set settings {top churn_eac out build/synth sdc constraints/func.sdc design design.json libs {} rtl {} lefs {} rc {} threads 4 parameter {} defines {} stages 1}
foreach word $argv {
  set split [string first = $word]
  if {$split < 1} {
    error "synth.tcl: '$word' is not KEY=VALUE"
  }
  set key [string range $word 0 $split-1]
  if {![dict exists $settings $key]} {
    error "synth.tcl: unknown setting '$key'"
  }
  dict set settings $key [string range $word $split+1 end]
}
dict for {key value} $settings {
  set $key $value
}
foreach required {libs rtl} {
  if {[llength [set $required]] == 0} {
    error "synth.tcl: $required is empty"
  }
}
set report_dir $out/reports
file mkdir $report_dir

set_thread_count $threads

# Libraries
foreach lib $libs {
  read_liberty $lib
}
# DFFHQx4 has no scan twin, and the rest follows the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach lef $lefs {
  read_lef $lef
}
if {$rc ne ""} {
  flow_source $rc
}

# Design
set rtl_options [list -top $top]
if {$parameter ne ""} {
  lappend rtl_options -parameter $parameter
}
foreach define $defines {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$rtl

# Registers as written
# Keep constant and duplicate registers so that every register of the RTL
# has its own flop, which the register-by-register checks of sign-off need.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
# They source the sign-off helper and read the clock periods from the
# grade's design description.
set ::env(EAC_DESIGN) $design
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file normalize $design]] $sdc

if {$stages} {
  synthesize -stages $out/stages
} else {
  synthesize
}

# Reports
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 10 > $report_dir/paths.txt
report_checks -path_count 10 -format end > $report_dir/endpoints.txt
report_check_types > $report_dir/design_rules.txt
write_register_record -flat $report_dir/registers.tsv

# Cell summary
set total_count 0
set total_area 0.0
set macro_count 0
set macro_area 0.0
foreach kind {flop clock_gate buffer inverter slvt} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  incr total_count
  set total_area [expr {$total_area + $cell_area}]
  set kinds {}
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend kinds flop
  }
  if {[string match ICG* $master]} {
    lappend kinds clock_gate
  }
  if {[get_property $cell is_buffer]} {
    lappend kinds buffer
  }
  if {[get_property $cell is_inverter]} {
    lappend kinds inverter
  }
  if {[string match *_SL $master]} {
    lappend kinds slvt
  }
  foreach kind $kinds {
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
  }
}

# The estimate counts the buffers that layout will add; report_checks does not.
set estimated_slack 1e30
set handle [open $report_dir/estimate.txt r]
foreach line [split [read $handle] \n] {
  if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
    set estimated_slack [expr {min($estimated_slack, $slack)}]
  }
}
close $handle
if {$estimated_slack == 1e30} {
  error "synth.tcl: no path with a slack in $report_dir/estimate.txt"
}

set handle [open $report_dir/summary.txt w]
puts $handle [format "%-22s %s" parameter [expr {$parameter eq "" ? "default" : $parameter}]]
puts $handle [format "%-22s %d" standard_cells $total_count]
puts $handle [format "%-22s %.2f" standard_cell_area_um2 $total_area]
foreach kind {flop clock_gate buffer inverter} {
  puts $handle [format "%-22s %d" ${kind}s $count($kind)]
}
puts $handle [format "%-22s %d" slvt_cells $count(slvt)]
puts $handle [format "%-22s %.1f" slvt_cell_percent [expr {$total_count ? 100.0 * $count(slvt) / $total_count : 0}]]
puts $handle [format "%-22s %.1f" slvt_area_percent [expr {$total_area > 0 ? 100.0 * $area(slvt) / $total_area : 0}]]
puts $handle [format "%-22s %d" macros $macro_count]
puts $handle [format "%-22s %.2f" macro_area_um2 $macro_area]
puts $handle [format "%-22s %.1f" estimated_slack_ps $estimated_slack]
puts $handle [format "%-22s %.1f" unbuffered_slack_ps [worst_slack -max]]
puts $handle [format "%-22s %.1f" unbuffered_tns_ps [total_negative_slack -max]]
close $handle

write_netlist $out/$top.v
