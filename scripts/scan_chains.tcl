#!/usr/bin/env tclsh
# Chain lengths for the scan shift simulation, from the stitching report

lassign $argv report netlist args_file

proc fatal {message} {
  puts [format "%-14s %s" scan_shift "error: $message"]
  exit 1
}

if {[catch {open $report r} handle]} {
  fatal "cannot read $report"
}
set lengths [dict create]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^chain (\d+) (\w+) (\d+) registers, scan_in\[(\d+)\] to scan_out\[(\d+)\]$} $line -> chain clock length input output]
      || $input != $chain || $output != $chain} {
    fatal "unparsed line in $report: $line"
  }
  dict set lengths $chain $length
  puts [format "%-14s %-30s %12s  %-8s %s" scan_shift chain${chain}_length_$clock $length - info]
}
close $handle
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7 8}} {
  fatal "$report does not list chains 0 to 8"
}

# Every scan flop of the netlist must sit on a chain
if {[catch {open $netlist r} handle]} {
  fatal "cannot read $netlist"
}
set scan_flops [llength [regexp -all -inline -line {^\s+SDF\w+_ASAP7_75t_\w+\s} [read $handle]]]
close $handle
set total [tcl::mathop::+ {*}[dict values $lengths]]
puts [format "%-14s %-30s %12s  %-8s %s" scan_shift scan_flops_in_netlist $scan_flops =$total \
  [expr {$scan_flops == $total ? "pass" : "FAIL"}]]
if {$scan_flops != $total} {
  exit 1
}

set handle [open $args_file w]
dict for {chain length} $lengths {
  puts $handle "+length$chain=$length"
}
close $handle
