# The hand-off's LVS netlist linked against the kit's LEFs

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "handoff_lvs_netlist: $name is not set"
    exit 1
  }
  return $default
}

set handoff_dir [setting READBACK_HANDOFF build/handoff]
set platform_dir [setting READBACK_PLATFORM]
set summary_file [setting READBACK_SUMMARY]
set top [setting READBACK_TOP churn_eac]
foreach path [list $handoff_dir/${top}_lvs.v $handoff_dir/$top.lef] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "handoff_lvs_netlist: $path is missing or empty"
    exit 1
  }
}

read_lef $platform_dir/asap7_tech_7lm.lef
foreach path [lsort [glob $platform_dir/lef/*.lef]] {
  read_lef $path
}
read_verilog $handoff_dir/${top}_lvs.v
link_design $top
set block [ord::get_db_block]

set instances 0
set kinds {}
set supply_pins 0
set stray {}
foreach inst [$block getInsts] {
  incr instances
  dict incr kinds [[$inst getMaster] getType]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set handle [open $handoff_dir/$top.lef r]
set lef_pins [regexp -all -line {^  PIN } [read $handle]]
close $handle
set ports [llength [$block getBTerms]]

set failures {}
if {$instances == 0} {
  lappend failures "no instance linked"
}
if {[llength $stray] > 0} {
  lappend failures "[llength $stray] supply pins off VDD and VSS, first: [lrange $stray 0 4]"
}
if {$ports != $lef_pins} {
  lappend failures "$ports ports, the LEF abstract has $lef_pins pins"
}

set handle [open $summary_file w]
puts $handle "instances $instances"
puts $handle "instances_by_class $kinds"
puts $handle "supply_pins $supply_pins"
puts $handle "supply_pins_off_rail [llength $stray]"
puts $handle "ports $ports"
puts $handle "lef_pins $lef_pins"
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle "verdict [expr {[llength $failures] ? "FAIL" : "pass"}]"
close $handle
puts "handoff_lvs_netlist: $instances instances, $supply_pins supply pins, [llength $stray] off their rail, $ports ports, verdict [expr {[llength $failures] ? "FAIL" : "pass"}]"
exit [expr {[llength $failures] > 0}]
