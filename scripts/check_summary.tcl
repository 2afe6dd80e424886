#!/usr/bin/env tclsh
# Summary table of the own checks, from their logs

set arguments [lassign $argv output inputs]
if {[llength $arguments] == 0} {
  puts "check_summary: usage: check_summary.tcl OUTPUT INPUTS LOG..."
  exit 1
}

set rows {}
set statuses {}
foreach log $arguments {
  set name [file rootname [file tail $log]]
  if {[catch {open $log r} handle]} {
    lappend statuses $name "not run"
    continue
  }
  set verdict ""
  set error ""
  set exit_status ""
  set failed_items 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|FAIL|info)$} $line -> item figure limit item_verdict]} {
      lappend rows [list $name $item $figure $limit $item_verdict]
      if {$item_verdict eq "FAIL"} {
        incr failed_items
      }
    } elseif {[regexp {^\S+\s+verdict (pass|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^\S+\s+error: (.*)$} $line -> message]} {
      set error $message
    } elseif {[regexp {^exit (\d+)$} $line -> exit_status]} {
    }
  }
  close $handle
  if {$error ne ""} {
    set status "error: $error"
  } elseif {$exit_status eq ""} {
    set status "no exit status"
  } elseif {$verdict eq ""} {
    set status "no verdict, exit $exit_status"
  } elseif {$verdict eq "pass" && $failed_items == 0 && $exit_status == 0} {
    set status pass
  } else {
    set status "FAIL, exit $exit_status"
  }
  lappend statuses $name $status
}

set handle [open $output w]
puts $handle "Own checks on $inputs"
puts $handle ""
set format "%-16s %-34s %12s  %-9s %s"
puts $handle [format $format Check Item Figure Limit Verdict]
puts $handle [string repeat - 80]
foreach row $rows {
  puts $handle [format $format {*}$row]
}
puts $handle ""
set failed 0
foreach {name status} $statuses {
  puts $handle [format "%-16s %s" $name $status]
  if {$status ne "pass"} {
    set failed 1
  }
}
close $handle

set handle [open $output r]
puts -nonewline [read $handle]
close $handle
exit $failed
