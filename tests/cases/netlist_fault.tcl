#!/usr/bin/env tclsh
# Copy of a layout netlist with one planted fault, for the simulation checks

lassign $argv input output fault first second

proc fail {message} {
  puts "netlist_fault: $message"
  exit 1
}

set handle [open $input r]
set text [read $handle]
close $handle

# Instances by name, with master and pin connections, and the driver of each net
set statements [split $text ";"]
set instances [dict create]
set drivers [dict create]
set aliases [dict create]
set index 0
foreach statement $statements {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
    dict set aliases $target $source
  } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]
            && [string match *_ASAP7_75t_* $master]} {
    set pins [dict create]
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
      if {$pin in {Y QN}} {
        dict set drivers $net $name
      }
    }
    dict set instances $name [dict create master $master pins $pins statement $index]
  }
  incr index
}

# The flop behind a port, through buffers and inverters
proc flop_behind {port} {
  global aliases drivers instances
  set net [expr {[dict exists $aliases $port] ? [dict get $aliases $port] : $port}]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {![dict exists $drivers $net]} {
      fail "nothing drives $net"
    }
    set name [dict get $drivers $net]
    set master [dict get $instances $name master]
    if {[regexp {^S?DF} $master]} {
      return $name
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      fail "$net is driven by $master, not a buffer, inverter or flop"
    }
    set net [dict get $instances $name pins A]
  }
  fail "no flop within 20 cells of $port"
}

proc reconnect {name pin net} {
  global instances statements
  set index [dict get $instances $name statement]
  set statement [lindex $statements $index]
  if {![regsub "\\.$pin\\(\\s*\[^()\]*?\\s*\\)" $statement ".$pin\($net\)" statement]} {
    fail "no pin $pin on $name"
  }
  lset statements $index $statement
}

switch -- $fault {
  reset_cut {
    # The flop behind a port holds its own QN, so no reset reaches it
    set flop [flop_behind $first]
    reconnect $flop D [dict get $instances $flop pins QN]
    puts "netlist_fault: $flop drives $first and now takes its own QN as D"
  }
  scan_swap {
    # The last flops of two chains take each other's scan input
    set flop_a [flop_behind "scan_out\[$first\]"]
    set flop_b [flop_behind "scan_out\[$second\]"]
    set input_a [dict get $instances $flop_a pins SI]
    reconnect $flop_a SI [dict get $instances $flop_b pins SI]
    reconnect $flop_b SI $input_a
    puts "netlist_fault: scan inputs of $flop_a (chain $first) and $flop_b (chain $second) swapped"
  }
  default {
    fail "unknown fault '$fault'"
  }
}

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
