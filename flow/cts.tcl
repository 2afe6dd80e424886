# Clock trees, then setup and hold repair with the tree's latencies
source [file join [file dirname [info script]] common.tcl]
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

# One tree for each clock. The SRAM clock pins stay sinks of the register
# tree, which this tree builder balances with the flip-flops.
set_dont_use $slvt_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $report_dir/$stage.cts

# Port budgets against the mean arrival of the tree
set ::clock_tree_built 1
set_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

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
