#!/usr/bin/env tclsh
# Copy of a SPEF in which one clock leaf carries 10 times its resistance and
# ground capacitance, as a badly detoured leaf would, for the clock tree check

lassign $argv input output

proc fail {message} {
  puts "spef_fault: $message"
  exit 1
}

if {[catch {open $input r} handle]} {
  fail "cannot read $input"
}
set lines [split [read $handle] "\n"]
close $handle

# Clock leaf nets and the number of flip-flop clock pins on each
set names [dict create]
set flops [dict create]
set net ""
foreach line $lines {
  if {[regexp {^\*(\d+) (clknet_leaf_\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    set net [expr {[dict exists $names $index] ? $index : ""}]
  } elseif {$net ne "" && [regexp {^\*I \S+:CLK I .* SDF} $line]} {
    dict incr flops $net
  }
}
if {[dict size $flops] == 0} {
  fail "no clock leaf with flip-flops in $input"
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $flops] 0]

# Ground capacitance and resistance of that leaf
set inside 0
set section ""
set result {}
foreach line $lines {
  if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    set inside [expr {$index == $leaf}]
    set section ""
  } elseif {[regexp {^\*(CONN|CAP|RES|END)\M} $line -> section]} {
  } elseif {$inside && $section eq "CAP" && [regexp {^(\d+ \S+ )(\S+)$} $line -> head value]} {
    set line "$head[expr {10 * $value}]"
  } elseif {$inside && $section eq "RES" && [regexp {^(\d+ \S+ \S+ )(\S+)$} $line -> head value]} {
    set line "$head[expr {10 * $value}]"
  }
  lappend result $line
}

set handle [open $output w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "spef_fault: [dict get $names $leaf] with [dict get $flops $leaf] flip-flops, written to $output"
