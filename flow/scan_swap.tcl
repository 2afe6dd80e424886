# Scan flops in place of the plain ones, scan enable on every one
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage scan_swap
file delete -force $report_dir/$stage.checks

# The constraints are read after the swap, since exceptions on the old
# registers' pins would be dropped with them
read_libraries
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set database [ord::get_db]
set enable_net [port_net $scan_enable_port]

set swapped {}
set kept {}
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set base [base_cell [$master getName]]
  if {![dict exists $scan_swap $base]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match {SDF*} $base] && ![string match {ICG*} $base]} {
      dict incr kept $base
    }
    continue
  }

  set clock [clock_source [pin_of $inst CLK]]
  if {$clock ni [dict keys $scan_domains]} {
    flag $stage "register [$inst getName] is clocked from '$clock', not a scan clock"
    continue
  }
  dict incr domains $clock

  # odb swaps only between masters of one pin set, so the scan flop is made
  # anew, takes over D, CLK and QN, and then the old name
  set target [dict get $scan_swap $base][vt_suffix [$master getName]]
  set scan_master [$database findMaster $target]
  if {$scan_master eq "NULL"} {
    flag $stage "no scan twin $target for [$inst getName]"
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    [pin_of $scan_inst $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  set inst $scan_inst
  [pin_of $inst SE] connect $enable_net
  dict incr swapped "$base -> $target"
}

# Registers that stay out of the chains
dict for {base count} $kept {
  flag $stage "$count registers of $base have no scan twin"
}

set_timing_setup
set_layers
report_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\nscan swap"
dict for {pair count} $swapped {
  puts $handle [format "  %-40s %6d" $pair $count]
}
dict for {clock count} $domains {
  puts $handle [format "  %-40s %6d" "registers on $clock" $count]
}
close $handle

save_stage $stage
finish_checks $stage
