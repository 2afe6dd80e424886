# Clock trees, then setup and hold repair with the tree's latencies
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage cts
file delete -force $report_dir/$stage.checks

# Ideal clocks until the tree stands
set ::clock_tree_built 0
load_stage_corners detail_place
set_wire_rc -clock -layer $clock_wire_layer

# A buffer at every port, placed before the tree
buffer_all_ports
detailed_placement
estimate_parasitics -placement

# One tree for each clock
# Each SRAM is clocked through its own gate at the macro pin, and the
# builder puts a buffer behind the gate. Both delays must be counted in the
# balance, so that the gate is tapped early and the SRAM pin arrives with
# the flip-flops. -balance_levels asks for that. -no_insertion_delay must
# stay off, because it ignores the time behind the design's own gates: the
# registers then spread over 170 ps and the SRAMs arrive up to 39 ps early.
set_dont_use $slvt_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -balance_levels
report_cts -out_file $report_dir/$stage.cts

# Scan chains in clock-net order
# Location order links registers on different leaves of the tree, and every
# such link from QN to SI needed hold cells at the fast corner. The same
# registers, grouped by leaf net, keep the chain lengths and ports.
# A chain traced shorter than it was stitched would be cut at its new end,
# so the stage stops on it.
set stitched {}
set report [open $report_dir/scan_stitch.chains]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) \S+ (\d+) registers} $line -> index length]} {
    dict set stitched $index $length
  }
}
close $report
set handle [open $report_dir/$stage.chains w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lassign [order_chain_by_clock_net $index] length before after
  puts $handle "chain $index $length registers, clock net changes $before before and $after after ordering"
  if {![dict exists $stitched $index] || [dict get $stitched $index] != $length} {
    flag $stage "chain $index traced with $length registers, not as stitched"
  }
}
close $handle

# Port budgets against the mean arrival of the tree
set ::clock_tree_built 1
set_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Early SRAM clock pins
# The builder can leave an SRAM clock pin well ahead of the registers, and a
# register late on the tree then launches into that SRAM with more skew than
# the limit. A buffer in front of such a pin moves it towards the registers'
# mean. It goes in before repair, so that hold into the SRAM is repaired
# with it.
if {$sram_clock_early_ps > 0} {
  set macros {}
  foreach inst [macro_instances] {
    dict set macros [$inst getName] 1
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[dict exists $macros [get_full_name $cell]] || [clock_gate_cell $cell]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]

  # The tree puts a buffer of its own behind each gate, so the SRAM clock
  # pins are found from the macros.
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set added 0
  foreach macro [macro_instances] {
    foreach load [$macro getITerms] {
      set pin [get_pins -quiet "[$macro getName]/[[$load getMTerm] getName]"]
      if {[llength $pin] != 1 || ![get_property $pin is_register_clock] || [$load getNet] eq "NULL"} {
        continue
      }
      set early [expr {$mean - [get_property $pin arrival_max_rise]}]
      puts [format "%s: %s clock %.1f ps ahead of the registers' mean of %.1f ps" $stage [$macro getName] $early $mean]
      if {$early <= $sram_clock_early_ps} {
        continue
      }
      set tree_net [$load getNet]
      set driver [[$tree_net getFirstOutput] getInst]
      set name sram_clock_delay_$added
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $load disconnect
      $load connect $net
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tree_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "%s: buffer %s between %s and %s" $stage $name [$driver getName] [$macro getName]]
      incr added
    }
  }
  if {$added > 0} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

repair_corners $stage
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flag $stage "illegal placement: $message"
}
estimate_parasitics -placement

check_macros $stage
check_supply_pins $stage
check_port_buffers $stage
report_stage $stage
report_corner_stage $stage
save_stage $stage
finish_checks $stage
