# Common part of the layout checks, sourced by each of them

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fatal "$name is not set"
  }
  return $::env($name)
}

proc start_check {name} {
  set ::check_name $name
  set ::check_failed 0
}

# One line per item: check, item, figure, limit and verdict (pass, FAIL or info)
proc report_item {item figure limit verdict} {
  if {$verdict eq "FAIL"} {
    set ::check_failed 1
  }
  puts [format "%-14s %-30s %12s  %-8s %s" $::check_name $item $figure $limit $verdict]
}

proc judge_max {item figure limit} {
  report_item $item $figure "<=$limit" [expr {$figure <= $limit ? "pass" : "FAIL"}]
}

proc fatal {message} {
  puts [format "%-14s %s" $::check_name "error: $message"]
  exit 1
}

proc finish_check {} {
  if {$::check_failed} {
    puts [format "%-14s %s" $::check_name "verdict FAIL"]
    exit 1
  }
  puts [format "%-14s %s" $::check_name "verdict pass"]
}

# Technology and cell LEFs of the derived platform, then the layout's DEF
proc read_layout {} {
  set platform [setting CHECK_PLATFORM]
  set layout [setting CHECK_LAYOUT]
  set tech_lef $platform/asap7_tech_7lm.lef
  set cell_lefs [lsort [glob -nocomplain $platform/lef/*.lef]]
  foreach path [concat [list $tech_lef $layout] $cell_lefs] {
    if {![file readable $path]} {
      fatal "cannot read $path"
    }
  }
  read_lef $tech_lef
  foreach path $cell_lefs {
    read_lef $path
  }
  read_def $layout
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fatal "$layout holds no placed design"
  }
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
