# Worst setup slack at SS by class of path, on a stage's database, in the
# time unit of the cell Liberty (ps)
source [file join [file dirname [info script]] .. flow common.tcl]

# The tree is built from the clock stage on, so clocks are propagated there
set stage [setting_from_env FLOW_CLASS_STAGE global_route]
# Before it, the slow corner is the only one
if {$stage in {cts global_route detail_route final eco}} {
  load_stage_corners $stage
  set scene_options {-scenes ss}
} else {
  load_stage $stage
  set scene_options {}
}
# The saved global-route stage keeps no routes, so they are made again for
# the same parasitics as the stage read
if {$stage eq "global_route"} {
  set_wire_rc -clock -layer $clock_wire_layer
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  stage_parasitics $stage
}

proc worst {label args} {
  global scene_options
  set paths [find_timing_paths -path_delay max {*}$scene_options -sort_by_slack -group_path_count 1 {*}$args]
  if {$paths eq {}} {
    puts [format "%-34s %9s" $label none]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s %9.1f ps  %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

proc cell_pins {pattern} {
  global instance_prefix
  return [get_pins -quiet -of_objects [get_cells -quiet $instance_prefix$pattern] -filter "direction == input"]
}

proc cells {args} {
  global instance_prefix
  return [get_cells -quiet [lmap pattern $args {set pattern $instance_prefix$pattern}]]
}

# Pins of the SRAM macros whose wrapper matches the pattern
proc sram_pins {wrappers args} {
  set pins {}
  foreach name $args {
    lappend pins {*}[get_pins -quiet $wrappers.u_macro/$name]
  }
  return $pins
}

# Classes
worst "all endpoints"
worst "pending-fill table (S3 search)" -to [cell_pins u_pending.*]
worst "host operation register" -to [cell_pins u_host.*]
worst "host inputs" -from [get_ports {fill_* inval_* miss_ready}]
worst "host outputs" -to [get_ports {fill_ready inval_ready miss_valid miss_data*}]
worst "lookup port" -through [get_ports lookup_*]
worst "send port" -through [get_ports send_*]
worst "register block" -to [cell_pins u_csr.*]

# Paths of the way SRAMs: S1 into the address pins, S2 from the read
# outputs into the merge registers, and the two legs of S3, the table's
# search into the SRAM enables and hit or no match into the egress and the
# park writes. The replay loop runs through the link SRAM.
worst "set address broadcast (S1)" -to [sram_pins *u_way* addr_in*]
worst "merge (S2)" -through [sram_pins *u_way* rd_out*] -to [cell_pins u_resolve.*]
worst "S3 fill leg (SRAM ce and we)" -from [cells u_pending.* u_resolve.*] -to [sram_pins *u_way* ce_in we_in]
worst "S3 hit leg (egress, park writes)" -from [cells u_pending.* u_resolve.*] \
  -to [concat [cell_pins u_egress.*] [cell_pins u_park.u_write_buffer.*]]
worst "replay (link SRAM to its address)" -through [sram_pins *u_link_ram* rd_out*] -to [sram_pins *u_link_ram* addr_in*]
