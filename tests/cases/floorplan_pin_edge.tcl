#!/usr/bin/env tclsh
# Bad input for the floorplan check: lookup_valid moved from the west edge
# to the middle of the north edge
#
#   tclsh tests/cases/floorplan_pin_edge.tcl GOOD.def BAD.def

lassign $argv good bad
set handle [open $good r]
set text [read $handle]
close $handle

if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]} {
  puts stderr "floorplan_pin_edge: no DIEAREA in $good"
  exit 1
}
set pattern {(\n\s*- lookup_valid \+ NET lookup_valid [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\S+}
set count [regsub $pattern $text "\\1[expr {$die_x / 2}] [expr {$die_y - 200}]\\2N" text]
if {$count != 1} {
  puts stderr "floorplan_pin_edge: lookup_valid not found in $good"
  exit 1
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
