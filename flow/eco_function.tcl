# Functional ECO on the base layout: rewire spare cells by the connection list
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
# A second round (the hold repair) writes its files under its own prefix
set stage [setting_from_env FLOW_ECO_STAGE eco_function]
set prefix [setting_from_env FLOW_ECO_PREFIX eco]
file delete -force $report_dir/$stage.checks

set base_dir [setting_from_env FLOW_BASE_DIR ""]
set connections [setting_from_env FLOW_ECO_CONNECTIONS ""]
if {$base_dir eq "" || $connections eq ""} {
  puts stderr "eco_function: FLOW_BASE_DIR and FLOW_ECO_CONNECTIONS must be set"
  exit 1
}

# A metal-only ECO keeps every wire of the touched nets; the router's steps
# trim the stubs of pins that left and add branches for new loads
set metal_only [setting_from_env FLOW_ECO_METAL_ONLY 0]

read_libraries
read_db $base_dir/eco.odb
set block [ord::get_db_block]
set touched {}
set left_pins {}
set taps {}
set endpoints {}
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

# In a metal-only ECO a spare flop keeps its name, clock, scan input and
# output net: only D leaves the tie net
proc eco_spare_flop {name pins} {
  global spares_taken
  set inst [find_inst $name]
  foreach {pin net} $pins {
    if {$pin ne "D"} {
      puts stderr "eco_function: spare flop $name may change only D, not $pin"
      exit 1
    }
    attach [find_pin $inst $pin] $net
    lappend ::endpoints [list $name $pin]
  }
  incr spares_taken
}

# A new load of a base net and the place on the net's wire where its branch
# starts
proc eco_tap {net name pin layer x y} {
  global taps
  set iterm [find_pin [find_inst $name] $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    puts stderr "eco_function: tap of $net names $name/$pin, which is not on it"
    exit 1
  }
  lappend taps [list $net $name $pin $layer $x $y]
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
  lappend ::endpoints [list $name $pin]
}

proc eco_move {name pin old net} {
  set iterm [find_pin [find_inst $name] $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    puts stderr "eco_function: $name/$pin is not on $old"
    exit 1
  }
  attach $iterm $net
}

foreach path $connections {
  source $path
}

if {$new_insts ne {}} {
  set blocked [place_new_cells $new_insts]
  puts "eco_function: [llength $new_insts] new cells, $blocked nets over them routed again"
}
if {$metal_only} {
  if {$new_insts ne {}} {
    puts stderr "eco_function: a metal-only ECO places no new cell"
    exit 1
  }
  set handle [open $flow_dir/${prefix}_touched.txt w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  set handle [open $flow_dir/${prefix}_left.txt w]
  foreach entry $left_pins {
    puts $handle [join $entry " "]
  }
  close $handle
  # Pins whose paths the ECO changed: the taken flops' D and the repinned pins
  set handle [open $flow_dir/${prefix}_endpoints.txt w]
  foreach entry $endpoints {
    puts $handle [join $entry " "]
  }
  close $handle
  set handle [open $flow_dir/${prefix}_taps.txt w]
  foreach entry $taps {
    puts $handle [join $entry " "]
  }
  close $handle
} else {
  release_touched $flow_dir/eco_touched.txt
}
write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def
write_verilog $flow_dir/$stage.v

set handle [open $report_dir/$stage.rpt w]
puts $handle "spares_taken $spares_taken"
puts $handle "cells_added [llength $new_insts]"
puts $handle "nets_touched [dict size $touched]"
puts $handle "branches [llength $taps]"
puts $handle "pins_left [llength $left_pins]"
close $handle
puts "eco_function: $spares_taken spares taken, [dict size $touched] nets touched"
finish_checks $stage
