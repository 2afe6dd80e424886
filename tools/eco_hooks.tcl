# Steps of the metal-only ECO that use the place-and-route tool's own
# commands; flow/eco_route.tcl and flow/eco_final.tcl source this file
# through FLOW_ECO_HOOKS (tools.mk)

# After the branches are routed: mend the markers that the detailed route
# left, then write the rule check again
proc eco_mend_branches {drc_file} {
  finish_route
  drt::check_drc -output_file $drc_file
}

# Opens, dead ends, rings and overlaps of wiring by metal alone; returns the
# count and lists each one
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}
