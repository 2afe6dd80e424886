# Spare cell groups for metal-only ECOs, at the anchors and by cell density
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage spares
file delete -force $report_dir/$stage.checks

load_stage global_place
set block [ord::get_db_block]
set database [ord::get_db]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts stderr "spares: no master $name"
    exit 1
  }
  return $master
}

# Members of one group, widest first, so that packing keeps the rows even
set members {}
foreach {kind master_name count} $spare_group {
  for {set number 1} {$number <= $count} {incr number} {
    set master [find_master $master_name]
    lappend members [list ${kind}_$number $master [$master getWidth]]
  }
}
set master [find_master $spare_tie_low]
lappend members [list tielo $master [$master getWidth]]
set members [lsort -integer -decreasing -index 2 $members]
set group_size [llength $members]

# Pack the members on spare_group_rows rows, each on the least filled one
set fills [lrepeat $spare_group_rows 0]
set packing {}
foreach member $members {
  set row 0
  for {set index 1} {$index < $spare_group_rows} {incr index} {
    if {[lindex $fills $index] < [lindex $fills $row]} {
      set row $index
    }
  }
  lassign $member name master width
  lappend packing [list $name $master $row [lindex $fills $row]]
  lset fills $row [expr {[lindex $fills $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$fills]

# Anchor cells by query
proc anchor_cells {kind patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set block_cell [[$inst getMaster] isBlock]
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      if {$kind eq "cells" && !$block_cell} {
        dict set found $name $inst
      }
      if {$kind ne "sram_loads" || !$block_cell} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
            dict set found [$load_inst getName] $load_inst
          }
        }
      }
    }
  }
  return [dict values $found]
}

set anchor_points {}
set anchor_names {}
set anchor_groups 0
foreach {anchor count kind patterns} $spare_anchors {
  if {$kind ni {cells sram_loads}} {
    flag $stage "anchor $anchor: unknown kind $kind"
    continue
  }
  set points {}
  foreach inst [anchor_cells $kind $patterns] {
    if {[$inst isPlaced]} {
      lappend points [centre $inst]
      dict set anchor_names [$inst getName] $anchor
    }
  }
  if {$points eq {}} {
    flag $stage "anchor $anchor: no placed cell matches $patterns"
    continue
  }
  dict set anchor_points $anchor $points
  incr anchor_groups $count
}

# Placed standard cells by bin, numbered west to east, row by row from the
# south. Anchor cells count towards the share but not towards a bin.
lassign $spare_bins bin_columns bin_rows
set bin_width [expr {double([$core dx]) / $bin_columns}]
set bin_height [expr {double([$core dy]) / $bin_rows}]
set bin_cells {}
set placed 0
set binned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
    continue
  }
  incr placed
  if {[dict exists $anchor_names [$inst getName]]} {
    continue
  }
  incr binned
  lassign [centre $inst] x y
  set column [expr {min($bin_columns - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
  set row [expr {min($bin_rows - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
  dict lappend bin_cells [expr {$row * $bin_columns + $column}] [list $x $y]
}
set group_count [expr {max(1, round($spare_share * $placed / $group_size))}]
set density_count [expr {$group_count - $anchor_groups}]
if {$density_count < 0} {
  flag $stage "anchors take $anchor_groups groups, more than the $group_count of the spare share"
  set density_count 0
}

# Groups per bin in proportion to its cells, remainders to the largest fractions
set quotas {}
set remainders {}
set dealt 0
for {set bin 0} {$bin < $bin_columns * $bin_rows} {incr bin} {
  set cells [expr {[dict exists $bin_cells $bin] ? [llength [dict get $bin_cells $bin]] : 0}]
  set exact [expr {double($density_count) * $cells / max(1, $binned)}]
  dict set quotas $bin [expr {int($exact)}]
  incr dealt [expr {int($exact)}]
  lappend remainders [list $bin [expr {$exact - int($exact)}]]
}
foreach pair [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$density_count - $dealt - 1}]] {
  dict incr quotas [lindex $pair 0]
}

# Points cut into slices of equal count along their wider spread, and the
# centroid of each slice
proc slice_centroids {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set total [llength $points]
  set centroids {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $points [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    if {$part eq {}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centroids [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  }
  return $centroids
}

# Aims of an anchor's groups. The first is the centroid of its cells and
# each further one the cell farthest from the aims so far, so that a few
# cells off the main run of the anchor still get a group. A few rounds of
# k-means then move them to the middle of their cells.
proc spread_centres {points count} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set centres [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
  while {[llength $centres] < $count} {
    set farthest {}
    set far_distance -1
    foreach point $points {
      lassign $point px py
      set nearest {}
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set farthest $point
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat [llength $centres] {0 0 0}]
    foreach point $points {
      lassign $point px py
      set nearest 0
      set best {}
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {double($px - $cx) ** 2 + double($py - $cy) ** 2}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      lassign [lindex $sums $nearest] sum_x sum_y members
      lset sums $nearest [list [expr {$sum_x + $px}] [expr {$sum_y + $py}] [expr {$members + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# Targets as region, its cells and the aim, anchors first so that they get
# the free rows nearest their logic
set targets {}
foreach {anchor count kind patterns} $spare_anchors {
  if {![dict exists $anchor_points $anchor]} {
    continue
  }
  set points [dict get $anchor_points $anchor]
  foreach centroid [spread_centres $points $count] {
    lappend targets [list $anchor [llength $points] {*}$centroid]
  }
}
dict for {bin quota} $quotas {
  if {$quota == 0} {
    continue
  }
  set points [dict get $bin_cells $bin]
  foreach centroid [slice_centroids $points $quota] {
    lappend targets [list "bin $bin" [llength $points] {*}$centroid]
  }
}

# Free spans of each row: the row segments, which already leave out the
# SRAM halos, less the taps and the groups placed so far
proc subtract {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend kept $span
      continue
    }
    if {$a < $low} {
      lappend kept [list $a $low]
    }
    if {$high < $b} {
      lappend kept [list $high $b]
    }
  }
  return $kept
}

proc intersect {first second} {
  set found {}
  foreach span $first {
    foreach other $second {
      set low [expr {max([lindex $span 0], [lindex $other 0])}]
      set high [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$low <= $high} {
        lappend found [list $low $high]
      }
    }
  }
  return $found
}

set free {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    if {[dict exists $free [$box yMin]]} {
      dict set free [$box yMin] [subtract [dict get $free [$box yMin]] [$box xMin] [$box xMax]]
    }
  }
}
set row_ys [lsort -integer [dict keys $free]]
set row_pitch [dbu $row_height]
set site_pitch [dbu $site_width]

# Lower left corner of the nearest stack of free rows that takes a group
proc group_spot {cx cy} {
  global free row_ys row_pitch site_pitch spare_group_rows group_width core
  set best {}
  set best_distance {}
  for {set index 0} {$index + $spare_group_rows <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {[lindex $row_ys [expr {$index + $spare_group_rows - 1}]] != $y + ($spare_group_rows - 1) * $row_pitch} {
      continue
    }
    set feasible {{-1e12 1e12}}
    for {set offset 0} {$offset < $spare_group_rows} {incr offset} {
      set starts {}
      foreach span [dict get $free [lindex $row_ys [expr {$index + $offset}]]] {
        lassign $span a b
        if {$b - $a >= $group_width} {
          lappend starts [list $a [expr {$b - $group_width}]]
        }
      }
      set feasible [intersect $feasible $starts]
    }
    foreach span $feasible {
      lassign $span low high
      set origin [$core xMin]
      set first [expr {$origin + $site_pitch * int(ceil(double($low - $origin) / $site_pitch))}]
      set last [expr {$origin + $site_pitch * int(floor(double($high - $origin) / $site_pitch))}]
      if {$first > $last} {
        continue
      }
      set x [expr {$origin + $site_pitch * round(double($cx - $group_width / 2 - $origin) / $site_pitch)}]
      set x [expr {min($last, max($first, $x))}]
      set distance [expr {abs($x + $group_width / 2 - $cx) + abs($y + $spare_group_rows * $row_pitch / 2 - $cy)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $index]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Groups: placed near their target, every input tied low by the group's own
# tie cell, outputs left open. Flops take the clock and scan enable and join
# the chains in the stitch.
set clock_net [port_net $spare_clock]
set enable_net [port_net $scan_enable_port]
set group_rows {}
set spare_insts {}
set held {}
set number 0
foreach target $targets {
  lassign $target region region_count cx cy
  incr number
  set prefix [format "spare_g%02d" $number]
  set spot [group_spot $cx $cy]
  if {$spot eq {}} {
    flag $stage [format "no free rows for %s near (%.2f, %.2f) um" $prefix [micron $cx] [micron $cy]]
    continue
  }
  lassign $spot x index
  set y [lindex $row_ys $index]

  set tie_net [odb::dbNet_create $block "${prefix}_tielo_net"]
  foreach member $packing {
    lassign $member name master row offset
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    set row_y [lindex $row_ys [expr {$index + $row}]]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$name eq "tielo"} {
          $iterm connect $tie_net
        }
        continue
      }
      switch -- [$mterm getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $enable_net}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    lappend spare_insts $inst
    if {![string match flop_* $name]} {
      lappend held $inst
    }
  }
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    set row_y [lindex $row_ys [expr {$index + $row}]]
    dict set free $row_y [subtract [dict get $free $row_y] $x [expr {$x + $group_width}]]
  }
  lappend group_rows [list $prefix $region $region_count $cx $cy $x $y]
}

# Supply pins are joined before dont_touch, which bars every later change
# to the cells' pins. Spare flops stay free, since the tree builder stops on
# a dont_touch sink.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Checks: every group clear of the SRAM halos and on the site grid
lassign $macro_halo halo_x halo_y
set halo_x [dbu $halo_x]
set halo_y [dbu $halo_y]
foreach inst $spare_insts {
  set box [$inst getBBox]
  foreach macro [macro_instances] {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      flag $stage "[$inst getName] lies inside the halo of [$macro getName]"
    }
  }
  if {([$box xMin] - [$core xMin]) % $site_pitch || ([$box yMin] - [$core yMin]) % $row_pitch} {
    flag $stage "[$inst getName] is off the site grid"
  }
}

# Reach: Manhattan distance from each anchor cell to the nearest group centre
set centres {}
foreach row $group_rows {
  lassign $row prefix region region_count cx cy x y
  lappend centres [list [expr {$x + $group_width / 2}] [expr {$y + $spare_group_rows * $row_pitch / 2}]]
}
set reach {}
dict for {anchor points} $anchor_points {
  set distances {}
  foreach point $points {
    lassign $point px py
    set nearest {}
    foreach centre $centres {
      lassign $centre gx gy
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances [micron $nearest]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set worst [lindex $distances end]
  dict set reach $anchor [list $count [expr {[tcl::mathop::+ {*}$distances] / $count}] \
    [lindex $distances [expr {int(0.9 * ($count - 1))}]] $worst]
  if {$worst > $spare_anchor_reach} {
    flag $stage [format "anchor %s: a cell lies %.1f um from the nearest group, over %.1f um" \
      $anchor $worst $spare_anchor_reach]
  }
}

check_supply_pins $stage
estimate_parasitics -placement
report_stage $stage

set by_master {}
foreach inst $spare_insts {
  dict incr by_master [[$inst getMaster] getName]
}
set handle [open $report_dir/$stage.rpt a]
puts $handle "\nspare_groups [llength $group_rows]"
puts $handle "spare_cells [llength $spare_insts]"
puts $handle "spare_cells_dont_touch [llength $held]"
puts $handle "placed_cells_before $placed"
puts $handle [format "spare_share_pct %.2f (setting %.2f)" \
  [expr {100.0 * [llength $spare_insts] / $placed}] [expr {100.0 * $spare_share}]]
puts $handle "bins $bin_columns x $bin_rows, group [format %.3f [micron $group_width]] um wide on $spare_group_rows rows"

set by_region {}
foreach row $group_rows {
  set region [lindex $row 1]
  dict incr by_region [expr {[string match "bin *" $region] ? "density" : $region}]
}
puts $handle "\nregion     groups  cells"
foreach {anchor count kind patterns} $spare_anchors {
  set cells [expr {[dict exists $anchor_points $anchor] ? [llength [dict get $anchor_points $anchor]] : 0}]
  set groups [expr {[dict exists $by_region $anchor] ? [dict get $by_region $anchor] : 0}]
  puts $handle [format "%-10s %6d  %5d" $anchor $groups $cells]
}
set groups [expr {[dict exists $by_region density] ? [dict get $by_region density] : 0}]
puts $handle [format "%-10s %6d  %5d" density $groups $binned]

puts $handle "\nanchor     cells  mean_um  p90_um  max_um  (to the nearest group centre, Manhattan)"
dict for {anchor figures} $reach {
  lassign $figures count mean p90 worst
  puts $handle [format "%-10s %5d  %7.1f  %6.1f  %6.1f" $anchor $count $mean $p90 $worst]
}

puts $handle "\nspare cells by master"
foreach master [lsort [dict keys $by_master]] {
  puts $handle [format "  %-24s %5d" $master [dict get $by_master $master]]
}
puts $handle "\ngroup      region     cells  target_x  target_y  lower_left_x  lower_left_y  (um)"
foreach row $group_rows {
  lassign $row prefix region region_count cx cy x y
  puts $handle [format "%-10s %-9s %6d  %8.2f  %8.2f  %12.3f  %12.3f" \
    $prefix $region $region_count [micron $cx] [micron $cy] [micron $x] [micron $y]]
}
close $handle

save_stage $stage
finish_checks $stage
