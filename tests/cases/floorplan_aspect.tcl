#!/usr/bin/env tclsh
# Bad input for the floorplan check: the die made taller at the same width,
# to 1.30:1, with rows and pins where they were
#
#   tclsh tests/cases/floorplan_aspect.tcl GOOD.def BAD.def

lassign $argv good bad
set handle [open $good r]
set text [read $handle]
close $handle

if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
  puts stderr "floorplan_aspect: no DIEAREA in $good"
  exit 1
}
set taller [expr {round($die_x / 1.30)}]
regsub {\nDIEAREA \( 0 0 \) \( \d+ \d+ \) ;} $text "\nDIEAREA ( 0 0 ) ( $die_x $taller ) ;" text
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
