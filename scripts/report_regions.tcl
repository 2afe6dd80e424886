# Standard-cell density and global-route usage by floorplan region
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_path $::env(REGION_DEF)
set out_path $::env(REGION_OUT)
set route [expr {[setting_from_env REGION_ROUTE 1] ne "0"}]
# Highest standard-cell density of any region, in percent (0 reports only)
set density_max [setting_from_env REGION_DENSITY_MAX 0]

read_lef $platform_dir/$derived_tech_lef_name
foreach path [lsort [glob $platform_dir/lef/*.lef]] {
  read_lef $path
}
read_def $def_path
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::scale}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $macro_halo halo_x halo_y

# SRAM columns, west to east, from the placed macros
set macros {}
set macro_top $core_y0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set macro_top [expr {max($macro_top, [um [$box yMax]])}]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {[llength $macros] == 0} {
  error "regions: no SRAM in $def_path"
}
set columns {}
foreach macro [lsort -real -index 0 $macros] {
  lassign $macro x0 y0 x1 y1
  if {[llength $columns] > 0 && $x0 < [lindex $columns end 1]} {
    lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
    lset columns end 2 [concat [lindex $columns end 2] [list $macro]]
  } else {
    lappend columns [list $x0 $x1 [list $macro]]
  }
}

# Regions: the gaps between columns under the SRAM tops, named as the
# settings name them, and the band above. Each region is a list of boxes.
set gap_names {}
foreach {name width kind} $column_gaps {
  lappend gap_names $name
}
if {[llength $gap_names] != [llength $columns] + 1} {
  error "regions: [llength $columns] SRAM columns need [expr {[llength $columns] + 1}] gap names, the settings give [llength $gap_names]"
}
set band_y0 [expr {$macro_top + $halo_y}]
set regions [dict create]
set west $core_x0
foreach column $columns name [lrange $gap_names 0 end-1] {
  dict set regions $name [list [list $west $core_y0 [lindex $column 0] $band_y0]]
  set west [lindex $column 1]
}
dict set regions [lindex $gap_names end] [list [list $west $core_y0 $core_x1 $band_y0]]
dict set regions band [list [list $core_x0 $band_y0 $core_x1 $core_y1]]

# Rows beside an SRAM that is narrower than its column (the link SRAM over
# the park buffer) join the gap on that side, which they adjoin
set index 0
foreach column $columns {
  lassign $column column_x0 column_x1 members
  set lowest [tcl::mathfunc::min {*}[lmap macro $members {lindex $macro 1}]]
  set highest [tcl::mathfunc::max {*}[lmap macro $members {lindex $macro 3}]]
  foreach macro $members {
    lassign $macro x0 y0 x1 y1
    # The pocket runs on to the core edge or the band past the column's end
    if {$y0 == $lowest} {
      set y0 $core_y0
    }
    if {$y1 == $highest} {
      set y1 $band_y0
    }
    if {$x0 > $column_x0 + 0.001} {
      dict lappend regions [lindex $gap_names $index] [list $column_x0 $y0 $x0 $y1]
    }
    if {$x1 < $column_x1 - 0.001} {
      dict lappend regions [lindex $gap_names [expr {$index + 1}]] [list $x1 $y0 $column_x1 $y1]
    }
  }
  incr index
}

proc region_overlap {boxes box} {
  set area 0.0
  foreach region_box $boxes {
    set area [expr {$area + [overlap $box $region_box]}]
  }
  return $area
}

proc region_inside {boxes x y} {
  foreach region_box $boxes {
    if {[inside $region_box $x $y]} {
      return 1
    }
  }
  return 0
}

# Row area of each region, and of rows in none, which must be none
set row_area [dict create]
foreach name [dict keys $regions] {
  dict set row_area $name 0.0
}
set all_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set all_rows [expr {$all_rows + [overlap $row_box $core_box]}]
  dict for {name boxes} $regions {
    dict set row_area $name [expr {[dict get $row_area $name] + [region_overlap $boxes $row_box]}]
  }
}
set unassigned_rows [expr {$all_rows - [tcl::mathop::+ {*}[dict values $row_area]]}]

# Placed cells by centre, without taps, fill and decaps. The pending-fill
# table's cells are counted apart as well.
set physical {TAPCELL* FILLER* DECAP*}
set cell_area [dict create]
set table_area [dict create]
foreach name [dict keys $regions] {
  dict set cell_area $name 0.0
  dict set table_area $name 0.0
}
set total_cells 0.0
set table_box {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set total_cells [expr {$total_cells + $area}]
  set table [string match ${instance_prefix}u_pending.* [$inst getName]]
  if {$table} {
    if {$table_box eq {}} {
      set table_box [list $x $y $x $y]
    }
    lassign $table_box tx0 ty0 tx1 ty1
    set table_box [list [expr {min($tx0, $x)}] [expr {min($ty0, $y)}] [expr {max($tx1, $x)}] [expr {max($ty1, $y)}]]
  }
  dict for {name boxes} $regions {
    if {[region_inside $boxes $x $y]} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      if {$table} {
        dict set table_area $name [expr {[dict get $table_area $name] + $area}]
      }
      break
    }
  }
}

# Routing usage of each region from a fresh global route, as the map of
# the router's congestion (percent of capacity, in map tiles)
set usage [dict create]
if {$route} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  set map_path [file rootname $out_path].congestion.csv
  gui::dump_heatmap Routing $map_path
  set handle [open $map_path r]
  gets $handle header
  if {![string match x0,y0,x1,y1,* $header]} {
    error "regions: unexpected header in $map_path: $header"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    dict for {name boxes} $regions {
      if {[region_inside $boxes $x $y]} {
        dict lappend usage $name $value
        break
      }
    }
  }
  close $handle
}

# Report
set handle [open $out_path w]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $handle [format "core %.3f x %.3f um, %.1f um2; SRAMs %.1f um2; cells %.1f um2; utilization %.1f%%" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area $macro_area $total_cells \
  [expr {100.0 * ($macro_area + $total_cells) / $core_area}]]
if {$table_box ne {}} {
  puts $handle [format "pending-fill table cell centres within x %.1f..%.1f y %.1f..%.1f um" [lindex $table_box 0] [lindex $table_box 2] [lindex $table_box 1] [lindex $table_box 3]]
}
puts $handle [format "%-9s %7s %7s %7s %7s %5s %9s %9s %8s %9s %7s %7s %7s %6s" \
  region x0 y0 x1 y1 boxes rows_um2 cells_um2 density table_um2 mean_pct p95_pct max_pct over]
dict for {name boxes} $regions {
  set rows [dict get $row_area $name]
  set cells [dict get $cell_area $name]
  set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  set mean -
  set p95 -
  set peak -
  set over -
  if {[dict exists $usage $name]} {
    set values [lsort -real [dict get $usage $name]]
    set count [llength $values]
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / $count}]]
    set p95 [format %.1f [lindex $values [expr {int(0.95 * ($count - 1))}]]]
    set peak [format %.1f [lindex $values end]]
    set over 0
    foreach value $values {
      if {$value > 100.0} {
        incr over
      }
    }
  }
  puts $handle [format "%-9s %7.1f %7.1f %7.1f %7.1f %5d %9.1f %9.1f %7.1f%% %9.1f %7s %7s %7s %6s" \
    $name {*}[lindex $boxes 0] [llength $boxes] $rows $cells $density [dict get $table_area $name] $mean $p95 $peak $over]
}
puts $handle [format "rows in no region %.1f um2" $unassigned_rows]

# Limit, on every region and on the rows that no region holds
set worst 0.0
set worst_name ""
dict for {name boxes} $regions {
  set rows [dict get $row_area $name]
  if {$rows > 1.0} {
    set density [expr {100.0 * [dict get $cell_area $name] / $rows}]
    if {$density > $worst} {
      set worst $density
      set worst_name $name
    }
  }
}
set failed 0
if {$density_max > 0} {
  set failed [expr {$worst > $density_max}]
  set lost [expr {$unassigned_rows > 1.0}]
  puts $handle "densest region $worst_name"
  puts $handle [format "regions unassigned_rows_um2 %.1f <=1 %s" $unassigned_rows [expr {$lost ? "FAIL" : "pass"}]]
  puts $handle [format "regions density_max_pct %.1f <=%s %s" $worst $density_max [expr {$failed ? "FAIL" : "pass"}]]
  set failed [expr {$failed || $lost}]
  puts $handle "regions verdict [expr {$failed ? "FAIL" : "pass"}]"
}
close $handle
puts [exec cat $out_path]
exit $failed
