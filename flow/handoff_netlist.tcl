# Netlists of the post-ECO layout for LVS and for simulation
source [file join [file dirname [info script]] common.tcl]
set stage handoff_netlist
set view_stage [setting_from_env FLOW_VIEW_STAGE eco]
set view_dir [setting_from_env FLOW_VIEW_DIR $flow_dir/views]
set view_top [setting_from_env FLOW_VIEW_TOP $design_top]
file delete -force $report_dir/$stage.checks $report_dir/$stage.rpt
file mkdir $view_dir

read_db $flow_dir/$view_stage.odb
if {[[ord::get_db_block] getName] ne $view_top} {
  puts stderr "handoff_netlist: $flow_dir/$view_stage.odb holds [[ord::get_db_block] getName], not $view_top"
  exit 1
}
set block [ord::get_db_block]

# Physical-only masters: fill, decap and taps
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical {}
set instances 0
set physical_instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    dict incr physical [$master getName]
    incr physical_instances
  }
}

# Tie cells stay, since each drives logic. One that drove nothing would be
# physical too, but it cannot be left out by its master alone. Each spare
# has a tie cell of its own, so a metal-only ECO that takes the spare leaves
# that tie idle in its place, and only such ties may drive nothing.
set idle_ties {}
set idle_spare_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      continue
    }
    if {[string match spare_g*_tielo_* [$inst getName]]} {
      incr idle_spare_ties
    } else {
      lappend idle_ties [$inst getName]
    }
  }
}
if {[llength $idle_ties] > 0} {
  puts stderr "handoff_netlist: [llength $idle_ties] tie cells drive nothing, first: [lrange $idle_ties 0 4]"
  exit 1
}

set lvs_file $view_dir/${view_top}_lvs.v
set sim_file $view_dir/${view_top}_sim.v
write_verilog -include_pwr_gnd $lvs_file
write_verilog -remove_cells [dict keys $physical] $sim_file

# Cell instances as written, one per line that starts a cell
proc netlist_instances {path} {
  set handle [open $path r]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^ [A-Za-z_][A-Za-z0-9_]* (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc has_supplies {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return [expr {[regexp -line {^\s*inout VDD;} $text] && [regexp -line {^\s*inout VSS;} $text]}]
}

set lvs_instances [netlist_instances $lvs_file]
set sim_instances [netlist_instances $sim_file]
if {$lvs_instances != $instances} {
  puts stderr "handoff_netlist: $lvs_file holds $lvs_instances cells, the layout $instances"
  exit 1
}
if {$sim_instances != $instances - $physical_instances} {
  puts stderr "handoff_netlist: $sim_file holds $sim_instances cells, the layout [expr {$instances - $physical_instances}] without fill, decap and taps"
  exit 1
}
if {![has_supplies $lvs_file]} {
  puts stderr "handoff_netlist: $lvs_file has no VDD and VSS ports"
  exit 1
}

set handle [open $report_dir/$stage.rpt w]
puts $handle "database $flow_dir/$view_stage.odb"
puts $handle "lvs_netlist $lvs_file"
puts $handle "lvs_instances $lvs_instances"
puts $handle "sim_netlist $sim_file"
puts $handle "sim_instances $sim_instances"
puts $handle "physical_instances $physical_instances"
puts $handle "idle_spare_ties $idle_spare_ties"
puts $handle "physical_masters [lsort [dict keys $physical]]"
close $handle
finish_checks $stage
