# Functional ECO on the base layout: rewire spare cells by the connection list
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set stage eco_function
file delete -force $report_dir/$stage.checks

set base_dir [setting_from_env FLOW_BASE_DIR ""]
set connections [setting_from_env FLOW_ECO_CONNECTIONS ""]
if {$base_dir eq "" || $connections eq ""} {
  puts stderr "eco_function: FLOW_BASE_DIR and FLOW_ECO_CONNECTIONS must be set"
  exit 1
}

read_libraries
read_db $base_dir/eco.odb
set block [ord::get_db_block]
set touched {}
set spares_taken 0

proc eco_gate {name master pins} {
  global spares_taken
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    puts stderr "eco_function: $name is [[$inst getMaster] getName], not $master"
    exit 1
  }
  # Spare gates are dont_touch against repair, which also bars rewiring
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    attach [find_pin $inst $pin] $net
  }
  $inst setDoNotTouch 1
  incr spares_taken
}

# A spare flop keeps its clock, scan input and output net, and takes the
# register's name, so that sign-off pairs it with the RTL register.
proc eco_flop {name register pins} {
  global spares_taken
  set inst [find_inst $name]
  foreach {pin net} $pins {
    attach [find_pin $inst $pin] $net
  }
  if {![$inst rename $register]} {
    puts stderr "eco_function: cannot name $name as $register"
    exit 1
  }
  incr spares_taken
}

# A new cell goes where the mapping put it, and is legalized below with
# every base cell locked
set new_insts {}
proc eco_new {name master_name x y pins} {
  global new_insts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    puts stderr "eco_function: no master $master_name"
    exit 1
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    attach [find_pin $inst $pin] $net
  }
  lappend new_insts $inst
}

proc eco_repin {name pin net} {
  attach [find_pin [find_inst $name] $pin] $net
}

proc eco_move {name pin old net} {
  set iterm [find_pin [find_inst $name] $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    puts stderr "eco_function: $name/$pin is not on $old"
    exit 1
  }
  attach $iterm $net
}

source $connections

if {$new_insts ne {}} {
  set blocked [place_new_cells $new_insts]
  puts "eco_function: [llength $new_insts] new cells, $blocked nets over them routed again"
}
release_touched $flow_dir/eco_touched.txt
write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
write_verilog $flow_dir/$stage.v

set handle [open $report_dir/$stage.rpt w]
puts $handle "spares_taken $spares_taken"
puts $handle "cells_added [llength $new_insts]"
puts $handle "nets_touched [dict size $touched]"
puts $handle "nets_unrouted [dict size $touched]"
close $handle
puts "eco_function: $spares_taken spares taken, [dict size $touched] nets touched"
finish_checks $stage
