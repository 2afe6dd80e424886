#!/usr/bin/env tclsh
# Bad input for the floorplan check: way 0's data SRAM mirrored (MY, DEF FN)
# so that its pins face away from the compare channel
#
#   tclsh tests/cases/floorplan_macro_orientation.tcl GOOD.def BAD.def

lassign $argv good bad
set handle [open $good r]
set text [read $handle]
close $handle

set count [regsub {(\n\s*- \S*u_way0\S*u_data_ram\S* fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )N } $text {\1FN } text]
if {$count != 1} {
  puts stderr "floorplan_macro_orientation: way 0 data SRAM not found as R0 in $good"
  exit 1
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
