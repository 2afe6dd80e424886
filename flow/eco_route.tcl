# Detailed route of the nets that a metal-only ECO touched, in a scratch
# session where every other net is special wiring (flow/eco_route.py hold),
# or a fresh rule check of the spliced result
source [file join [file dirname [info script]] common.tcl]

# branch routes the branches of a metal-only ECO. Each branch ends on a
# pseudo-pin that lies on its own net's held wire, so the router's markers
# between the two are no faults; the graft step judges the others.
set mode [setting_from_env FLOW_ECO_ROUTE_MODE route]
if {$mode ni {route branch check}} {
  puts stderr "eco_route: FLOW_ECO_ROUTE_MODE is $mode, not route, branch or check"
  exit 1
}
set stage [expr {$mode eq "check" ? "eco_route_check" : "eco_route"}]
file delete -force $report_dir/$stage.checks $report_dir/$stage.rpt

set input_def [setting_from_env FLOW_ECO_ROUTE_IN $flow_dir/eco_held.def]
if {![file exists $input_def]} {
  puts stderr "eco_route: no DEF at $input_def"
  exit 1
}

# Platform views and the scratch DEF
read_technology
read_def $input_def

# The router writes its report only to a real path, never through a link
set drc_file [exec realpath $report_dir]/$stage.drc
file delete -force $drc_file

if {$mode in {route branch}} {
  set output_def [setting_from_env FLOW_ECO_ROUTE_OUT $flow_dir/eco_routed.def]
  set eco_top_layer [setting_from_env FLOW_ECO_TOP_LAYER M5]

  # Touched nets stay under the top layer, so that the upper straps and
  # clock trunks see no new wire or via
  set_routing_layers -signal $signal_bottom_layer-$eco_top_layer
  global_route
  detailed_route -output_drc $drc_file -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $eco_top_layer -verbose 1
  # The branches end on wires of their own nets, which the router sees as
  # shorts, so its last rounds go to those; the tool's mending pass then
  # takes the markers that are left against other nets
  if {$mode eq "branch"} {
    set hooks [setting_from_env FLOW_ECO_HOOKS ""]
    if {$hooks eq "" || ![file exists $hooks]} {
      puts stderr "eco_route: FLOW_ECO_HOOKS names no file of the tool's ECO steps"
      exit 1
    }
    source $hooks
    eco_mend_branches $drc_file
  }
  set violations [router_violations $stage $drc_file]
  write_def $output_def
} else {
  drt::check_drc -output_file $drc_file
  set violations [router_violations $stage $drc_file]
}

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set handle [open $report_dir/$stage.rpt w]
puts $handle "stage $stage"
puts $handle "def $input_def"
if {$mode in {route branch}} {
  puts $handle "routed_def $output_def"
  puts $handle "top_layer $eco_top_layer"
}
puts $handle "router_violations $violations"
puts $handle [format "wall_time_s %.1f" $seconds]
close $handle
puts "$stage: router_violations $violations, [format %.1f $seconds] s"

# A missing report counts -1, and fails as a violation does
if {$mode eq "branch"} {
  exit [expr {$violations < 0}]
}
exit [expr {$violations != 0}]
