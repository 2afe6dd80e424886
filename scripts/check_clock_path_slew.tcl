#!/usr/bin/env tclsh
# Clock-path transition limits in the constraints
#
# No check measures clock-path slew against an SDC limit, because the
# constraints set none. A set_max_transition -clock_path must come with such
# a measurement, so this check fails as soon as one appears.

set failed 0
if {[llength $argv] == 0} {
  puts "clock_path_slew error: no constraint files given"
  exit 1
}
foreach path $argv {
  if {[catch {open $path r} handle]} {
    puts "clock_path_slew error: cannot read $path"
    exit 1
  }
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path\M} $line]} {
      incr count
    }
  }
  set verdict [expr {$count == 0 ? "pass" : "FAIL"}]
  if {$count > 0} {
    set failed 1
  }
  puts [format "%-14s %-30s %12s  %-8s %s" clock_path_slew [file rootname [file tail $path]]_clock_path_limits $count <=0 $verdict]
}
puts [format "%-14s verdict %s" clock_path_slew [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
