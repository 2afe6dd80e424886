#!/usr/bin/env tclsh
# Copy of a layout DEF with one planted fault, for the layout checks

lassign $argv input output fault

proc fail {message} {
  puts "def_fault: $message"
  exit 1
}

set handle [open $input r]
set lines [split [read $handle] "\n"]
close $handle

set section ""
set changed 0
switch -- $fault {
  slvt - unplaced {
    # Every logic cell in SLVT, or the first 100 of them unplaced
    set result {}
    foreach line $lines {
      if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
      } elseif {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+_ASAP7_75t_(?:R|L)) } $line -> master]
                && ![string match TAPCELL* $master] && ![string match FILLER* $master]
                && ![string match DECAP* $master]} {
        if {$fault eq "slvt"} {
          regsub {_ASAP7_75t_(R|L) } $line {_ASAP7_75t_SL } line
          incr changed
        } elseif {$changed < 100 && [regsub {\+ PLACED \( -?\d+ -?\d+ \) \w+} $line {+ UNPLACED} line]} {
          incr changed
        }
      }
      lappend result $line
    }
    set lines $result
  }
  strap_width {
    # M6 supply straps four times as wide
    set result {}
    foreach line $lines {
      if {[regexp {^(SPECIALNETS|END SPECIALNETS)} $line -> section]} {
      } elseif {$section eq "SPECIALNETS" && [regexp {^(.*(?:ROUTED|NEW) M6 )(\d+)( \+ SHAPE STRIPE.*)$} $line -> head width tail]} {
        set line "$head[expr {4 * $width}]$tail"
        incr changed
      }
      lappend result $line
    }
    set lines $result
  }
  default {
    fail "unknown fault '$fault'"
  }
}
if {$changed == 0} {
  fail "nothing to change for $fault in $input"
}

set handle [open $output w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "def_fault: $fault, $changed changes, written to $output"
