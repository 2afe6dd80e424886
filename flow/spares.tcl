# Spare cell groups for metal-only ECOs, at the anchors and wherever a cell is out of reach
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage spares
file delete -force $report_dir/$stage.checks

load_stage global_place
set block [ord::get_db_block]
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

proc manhattan {x y point} {
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc nearest_distance {x y centres} {
  set nearest {}
  foreach centre $centres {
    set distance [manhattan $x $y $centre]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Each spare with its own tie cell
# A tie net with one spare goes whole when an ECO takes that spare, so no
# tie wiring stays over the freed pins. The router ran shared tie nets over
# other spares' pins, even with one tie cell between two spares. The tie
# sits west of its spare, with its output pin at their shared edge.
set tie_master [find_master $spare_tie_low]
set tie_width [$tie_master getWidth]
set units {}
foreach {kind master_name count} $spare_group {
  for {set number 1} {$number <= $count} {incr number} {
    set master [find_master $master_name]
    lappend units [list ${kind}_$number $master [expr {$tie_width + [$master getWidth]}]]
  }
}

# Units on spare_group_rows rows, widest first, each on the least filled row
set fills [lrepeat $spare_group_rows 0]
set packing {}
foreach unit [lsort -integer -decreasing -index 2 $units] {
  lassign $unit name master width
  set row 0
  for {set index 1} {$index < $spare_group_rows} {incr index} {
    if {[lindex $fills $index] < [lindex $fills $row]} {
      set row $index
    }
  }
  set offset [lindex $fills $row]
  # Tie cells are numbered and their nets named after the spare
  # (spare_g07_flop_1_tielo_net), since a tie named after a flop would
  # match the spare flops' name pattern
  lappend packing [list tielo_[expr {[llength $packing] / 2 + 1}] $tie_master $row $offset $name]
  lappend packing [list $name $master $row [expr {$offset + $tie_width}] $name]
  lset fills $row [expr {$offset + $width}]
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
foreach {anchor count kind patterns} $spare_anchors {
  if {$kind ni {cells sram_loads}} {
    flag $stage "anchor $anchor: unknown kind $kind"
    continue
  }
  set points {}
  foreach inst [anchor_cells $kind $patterns] {
    if {[$inst isPlaced]} {
      lappend points [centre $inst]
    }
  }
  if {$points eq {}} {
    flag $stage "anchor $anchor: no placed cell matches $patterns"
    continue
  }
  dict set anchor_points $anchor $points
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
      set nearest [nearest_distance {*}$point $centres]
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

# Free spans of each row: the row segments, which already leave out the
# SRAM halos, less the taps and any other fixed cell, and the groups placed
# so far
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
set row_pitch [dbu $row_height]
set row_spans $free
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || !([$master getType] eq "CORE_WELLTAP" || [$inst isFixed])} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_pitch} {
    if {[dict exists $free $y]} {
      dict set free $y [subtract [dict get $free $y] [$box xMin] [$box xMax]]
    }
  }
}
set row_ys [lsort -integer [dict keys $free]]
set site_pitch [dbu $site_width]
set group_height [expr {$spare_group_rows * $row_pitch}]

# Placed standard cells, without taps. A cell that global placement left
# off the rows, in an SRAM halo or between a back-to-back pair, counts at
# the nearest point of a row, where legalization will take it.
proc on_rows {x y} {
  global row_spans row_ys row_pitch
  set origin [lindex $row_ys 0]
  set row_y [expr {$origin + $row_pitch * int(floor(double($y - $origin) / $row_pitch))}]
  if {[dict exists $row_spans $row_y]} {
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return [list $x $y]
      }
    }
  }
  set best {}
  set best_distance {}
  dict for {row_y spans} $row_spans {
    set cy [expr {$row_y + $row_pitch / 2}]
    foreach span $spans {
      set cx [expr {min([lindex $span 1], max([lindex $span 0], $x))}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  return $best
}

set cells {}
set moved_to_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
    continue
  }
  set point [on_rows {*}[centre $inst]]
  if {$point ne [centre $inst]} {
    incr moved_to_rows
  }
  lappend cells [list [$inst getName] {*}$point]
}

# The tree stage puts a buffer at every port, so the ports count for the
# covering as cells at the nearest point of a row
set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND} || [$box dx] == 0} {
    continue
  }
  lappend ports [list [$bterm getName] {*}[on_rows [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Where the tree and repair may put cells that this stage cannot see yet,
# points along the rows count as cells too, every spare_cover_row_step um of
# every row (0 is off)
if {$spare_cover_row_step > 0} {
  set step [dbu $spare_cover_row_step]
  dict for {row_y spans} $row_spans {
    set cy [expr {$row_y + $row_pitch / 2}]
    foreach span $spans {
      lassign $span low high
      for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
        lappend ports [list row $x $cy]
      }
    }
  }
}

# Lower left x of every place where a stack of rows from index takes a group
proc stack_spans {index} {
  global free row_ys row_pitch site_pitch spare_group_rows group_width core
  set y [lindex $row_ys $index]
  if {[lindex $row_ys [expr {$index + $spare_group_rows - 1}]] != $y + ($spare_group_rows - 1) * $row_pitch} {
    return {}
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
  set origin [$core xMin]
  set spans {}
  foreach span $feasible {
    lassign $span low high
    set first [expr {$origin + $site_pitch * int(ceil(double($low - $origin) / $site_pitch))}]
    set last [expr {$origin + $site_pitch * int(floor(double($high - $origin) / $site_pitch))}]
    if {$first <= $last} {
      lappend spans [list $first $last]
    }
  }
  return $spans
}

proc on_site {x} {
  global core site_pitch
  set origin [$core xMin]
  return [expr {$origin + $site_pitch * round(double($x - $origin) / $site_pitch)}]
}

# Lower left corner of the nearest stack of free rows that takes a group
proc group_spot {cx cy} {
  global row_ys group_width group_height spare_group_rows
  set best {}
  set best_distance {}
  for {set index 0} {$index + $spare_group_rows <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    foreach span [stack_spans $index] {
      lassign $span first last
      set x [expr {min($last, max($first, [on_site [expr {$cx - $group_width / 2}]]))}]
      set distance [expr {abs($x + $group_width / 2 - $cx) + abs($y + $group_height / 2 - $cy)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $index]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Groups: each spare's inputs tied low by its tie cell, outputs left open.
# Flops take the clock and scan enable and join the chains in the stitch.
# Every cell is fixed, since legalization would otherwise move a spare away
# from its tie cell or mirror it.
set clock_net [port_net $spare_clock]
set enable_net [port_net $scan_enable_port]
set group_rows {}
set centres {}
set spare_insts {}
set held {}

# Rows of a group taken from the free spans, and the group's centre
proc reserve_spot {spot} {
  global row_ys free spare_group_rows group_width group_height
  lassign $spot x index
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    set row_y [lindex $row_ys [expr {$index + $row}]]
    dict set free $row_y [subtract [dict get $free $row_y] $x [expr {$x + $group_width}]]
  }
  return [list [expr {$x + $group_width / 2}] [expr {[lindex $row_ys $index] + $group_height / 2}]]
}

proc create_group {prefix region count cx cy spot} {
  global block packing row_ys orients clock_net enable_net group_rows spare_insts held
  lassign $spot x index
  set tie_nets {}
  foreach member $packing {
    lassign $member name master row offset unit
    if {[string match tielo_* $name]} {
      dict set tie_nets $unit [odb::dbNet_create $block "${prefix}_${unit}_tielo_net"]
    }
  }
  foreach member $packing {
    lassign $member name master row offset unit
    set tie_net [dict get $tie_nets $unit]
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    set row_y [lindex $row_ys [expr {$index + $row}]]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match tielo_* $name]} {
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
  lappend group_rows [list $prefix $region $count $cx $cy $x [lindex $row_ys $index]]
}

# Anchored groups first, so that they get the free rows nearest their logic
set number 0
foreach {anchor count kind patterns} $spare_anchors {
  if {![dict exists $anchor_points $anchor]} {
    continue
  }
  set points [dict get $anchor_points $anchor]
  foreach aim [spread_centres $points $count] {
    incr number
    set prefix [format "spare_g%02d" $number]
    set spot [group_spot {*}$aim]
    if {$spot eq {}} {
      flag $stage [format "no free rows for %s near (%.2f, %.2f) um" $prefix [micron [lindex $aim 0]] [micron [lindex $aim 1]]]
      continue
    }
    lappend centres [reserve_spot $spot]
    create_group $prefix $anchor [llength $points] {*}$aim $spot
  }
}
set anchored_groups [llength $group_rows]

# Covering groups
# In u = x + y, v = x - y a Manhattan circle of radius r is a square of
# side 2r, so such circles tile the core on a lattice. The cells that the
# anchored groups leave out of spare_cover_reach go on that lattice at the
# offset that needs the fewest points, and each point's group goes on the
# free spot nearest the middle of its cells. The aim is 2 um short of
# spare_reach, for the cells that later stages add or move.
set cover [dbu $spare_cover_reach]

proc open_cells {} {
  global cells ports centres cover
  set found {}
  foreach cell [concat $cells $ports] {
    lassign $cell name x y
    set nearest [nearest_distance $x $y $centres]
    if {$nearest eq {} || $nearest > $cover} {
      lappend found [list $x $y [expr {$nearest eq {} ? 1e12 : $nearest}]]
    }
  }
  return $found
}

set open [open_cells]
set bins {}
set bin [dbu 1.0]
foreach point $open {
  lassign $point x y
  dict set bins [list [expr {$x / $bin * $bin + $bin / 2}] [expr {$y / $bin * $bin + $bin / 2}]] 1
}
set side [expr {2.0 * $cover}]
set step [dbu 2.0]
set best_offset {0 0}
set best_count {}
for {set offset_u 0} {$offset_u < 2 * $cover} {incr offset_u $step} {
  for {set offset_v 0} {$offset_v < 2 * $cover} {incr offset_v $step} {
    set keys {}
    foreach point [dict keys $bins] {
      lassign $point x y
      dict set keys [expr {round(($x + $y - $offset_u) / $side)}],[expr {round(($x - $y - $offset_v) / $side)}] 1
    }
    if {$best_count eq {} || [dict size $keys] < $best_count} {
      set best_count [dict size $keys]
      set best_offset [list $offset_u $offset_v]
    }
  }
}
set lattice {}
foreach point $open {
  lassign $point x y
  set key [expr {round(($x + $y - [lindex $best_offset 0]) / $side)}],[expr {round(($x - $y - [lindex $best_offset 1]) / $side)}]
  dict lappend lattice $key $point
}

# Free spots whose group centre lies within reach of a point, sampled
# every stride rows and about every 2 um along the row
proc spots_near {px py reach stride} {
  global row_ys spare_group_rows group_width group_height site_pitch
  set step [expr {$site_pitch * max(1, round([dbu 2.0] / double($site_pitch)))}]
  set found {}
  for {set index 0} {$index + $spare_group_rows <= [llength $row_ys]} {incr index $stride} {
    set cy [expr {[lindex $row_ys $index] + $group_height / 2}]
    set slack [expr {$reach - abs($cy - $py)}]
    if {$slack < 0} {
      continue
    }
    foreach span [stack_spans $index] {
      lassign $span first last
      set low [expr {max($first, [on_site [expr {$px - $slack - $group_width / 2}]])}]
      set high [expr {min($last, [on_site [expr {$px + $slack - $group_width / 2}]])}]
      for {set x $low} {$x <= $high} {incr x $step} {
        lappend found [list $x $index]
      }
      if {$low <= $high && ($high - $low) % $step} {
        lappend found [list $high $index]
      }
    }
  }
  set within {}
  foreach spot $found {
    lassign $spot x index
    set cx [expr {$x + $group_width / 2}]
    set cy [expr {[lindex $row_ys $index] + $group_height / 2}]
    if {[manhattan $cx $cy [list $px $py]] <= $reach} {
      lappend within [list $x $index $cx $cy]
    }
  }
  return $within
}

# The spot among those that takes in the most of the points, and of equal
# ones the first
proc best_spot {spots points} {
  global cover
  set best {}
  set best_count -1
  foreach spot $spots {
    lassign $spot x index cx cy
    set count 0
    foreach point $points {
      if {abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1]) <= $cover} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $spot
      set best_count $count
    }
  }
  return [list $best $best_count]
}

# A lattice point's group goes on the free spot nearest the middle of its
# cells, or within 4 um of that spot where one takes in more of them
set covering {}
set stride [expr {max(1, int(round([dbu 2.0] / double($row_pitch))))}]
foreach entry [lsort -integer -decreasing -index 1 [lmap {key points} $lattice {list $key [llength $points]}]] {
  set points [dict get $lattice [lindex $entry 0]]
  set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  set aim [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
  set spot [group_spot {*}$aim]
  if {$spot eq {}} {
    flag $stage [format "no free rows for a group near (%.2f, %.2f) um" [micron [lindex $aim 0]] [micron [lindex $aim 1]]]
    continue
  }
  lassign $spot x index
  set nearest [list $x $index [expr {$x + $group_width / 2}] [expr {[lindex $row_ys $index] + $group_height / 2}]]
  lassign [best_spot [concat [list $nearest] [spots_near {*}[lrange $nearest 2 3] [dbu 4.0] $stride]] $points] best count
  lappend covering [list [reserve_spot [lrange $best 0 1]] [lrange $best 0 1] {*}$aim $count]
  lappend centres [lindex $covering end 0]
}
set lattice_groups [llength $covering]

# Cells that the snapping left out of reach, each round from the one
# farthest from all groups, on the free spot that takes in the most of them
set open [open_cells]
while {$open ne {}} {
  set seed [lindex [lsort -real -decreasing -index 2 $open] 0]
  lassign $seed sx sy
  set nearby {}
  foreach point $open {
    if {[manhattan $sx $sy $point] <= 2 * $cover} {
      lappend nearby $point
    }
  }
  set spots [spots_near $sx $sy $cover $stride]
  if {$spots eq {}} {
    set spots [spots_near $sx $sy $cover 1]
  }
  lassign [best_spot $spots $nearby] best count
  if {$best eq {}} {
    flag $stage [format "no free rows for a group within %.1f um of the cell at (%.2f, %.2f) um" \
      $spare_cover_reach [micron $sx] [micron $sy]]
    set open [lsearch -all -inline -not -exact $open $seed]
    continue
  }
  set centre [reserve_spot [lrange $best 0 1]]
  lappend covering [list $centre [lrange $best 0 1] $sx $sy $count]
  lappend centres $centre
  set still {}
  foreach point $open {
    lassign $point px py nearest
    set distance [manhattan $px $py $centre]
    if {$distance > $cover} {
      lappend still [list $px $py [expr {min($nearest, $distance)}]]
    }
  }
  set open $still
}
set extra_groups [expr {[llength $covering] - $lattice_groups}]

# A covering group that every cell and port within its reach can do
# without goes, those with the fewest first
set anchor_centres [lrange $centres 0 $anchored_groups-1]
set reached [lrepeat [llength $covering] {}]
set counts {}
foreach point [concat $cells $ports] {
  lassign $point name x y
  set count 0
  foreach centre $anchor_centres {
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $cover} {
      incr count
    }
  }
  set index 0
  foreach group $covering {
    lassign [lindex $group 0] gx gy
    if {abs($x - $gx) + abs($y - $gy) <= $cover} {
      incr count
      lset reached $index [concat [lindex $reached $index] [list [llength $counts]]]
    }
    incr index
  }
  lappend counts $count
}
set order {}
for {set index 0} {$index < [llength $covering]} {incr index} {
  lappend order [list $index [llength [lindex $reached $index]]]
}
set kept {}
foreach entry [lsort -integer -index 1 $order] {
  set index [lindex $entry 0]
  set needed 0
  foreach point [lindex $reached $index] {
    if {[lindex $counts $point] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $index
    continue
  }
  foreach point [lindex $reached $index] {
    lset counts $point [expr {[lindex $counts $point] - 1}]
  }
}
set pruned [expr {[llength $covering] - [llength $kept]}]
set centres $anchor_centres
foreach index [lsort -integer $kept] {
  lassign [lindex $covering $index] centre spot cx cy count
  incr number
  create_group [format "spare_g%02d" $number] cover $count $cx $cy $spot
  lappend centres $centre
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

# Reach: Manhattan distance from every placed cell to the nearest group centre
proc reach_figures {distances} {
  set distances [lsort -real $distances]
  set count [llength $distances]
  return [list $count [expr {[tcl::mathop::+ {*}$distances] / $count}] \
    [lindex $distances [expr {int(0.9 * ($count - 1))}]] [lindex $distances end]]
}

set reach {}
dict for {anchor points} $anchor_points {
  dict set reach $anchor [reach_figures [lmap point $points {micron [nearest_distance {*}$point $centres]}]]
}
set beyond 0
set farthest {}
set far_distance -1
set distances {}
foreach cell $cells {
  lassign $cell name x y
  set distance [nearest_distance $x $y $centres]
  lappend distances [micron $distance]
  if {$distance > $far_distance} {
    set far_distance $distance
    set farthest $cell
  }
  if {[micron $distance] > $spare_reach} {
    incr beyond
  }
}
dict set reach all [reach_figures $distances]
if {$beyond > 0} {
  lassign $farthest name x y
  flag $stage [format "%d cells lie over %.1f um from a group, the farthest %s at (%.2f, %.2f) um, %.1f um" \
    $beyond $spare_reach $name [micron $x] [micron $y] [micron $far_distance]]
}

check_supply_pins $stage
estimate_parasitics -placement
report_stage $stage

set by_master {}
foreach inst $spare_insts {
  dict incr by_master [[$inst getMaster] getName]
}
set ties [expr {[dict exists $by_master $spare_tie_low] ? [dict get $by_master $spare_tie_low] : 0}]
set handle [open $report_dir/$stage.rpt a]
puts $handle "\nspare_groups [llength $group_rows] ($anchored_groups anchored, [expr {[llength $group_rows] - $anchored_groups}] covering)"
puts $handle "covering_groups_placed $lattice_groups on the lattice, $extra_groups for the cells left out, $pruned dropped again"
puts $handle "spare_cells [llength $spare_insts] ($ties tie cells)"
puts $handle "spare_cells_dont_touch [llength $held]"
puts $handle "placed_cells_before [llength $cells] ($moved_to_rows off the rows, counted at the nearest row)"
puts $handle "ports_covered [llength $ports]"
puts $handle [format "spare_share_pct %.2f" [expr {100.0 * [llength $spare_insts] / [llength $cells]}]]
puts $handle [format "reach_um %.1f, covering aim %.1f um" $spare_reach $spare_cover_reach]
puts $handle "cells_beyond_reach $beyond"
puts $handle [format "group %.3f um wide on %d rows, %d spares each with its own tie cell" \
  [micron $group_width] $spare_group_rows [llength $units]]

set by_region {}
foreach row $group_rows {
  dict incr by_region [lindex $row 1]
}
puts $handle "\nregion     groups  cells"
foreach {anchor count kind patterns} $spare_anchors {
  set points [expr {[dict exists $anchor_points $anchor] ? [llength [dict get $anchor_points $anchor]] : 0}]
  set groups [expr {[dict exists $by_region $anchor] ? [dict get $by_region $anchor] : 0}]
  puts $handle [format "%-10s %6d  %5d" $anchor $groups $points]
}
set groups [expr {[dict exists $by_region cover] ? [dict get $by_region cover] : 0}]
puts $handle [format "%-10s %6d  %5d" cover $groups [llength $cells]]

puts $handle "\ncells      count  mean_um  p90_um  max_um  (to the nearest group centre, Manhattan)"
dict for {name figures} $reach {
  lassign $figures count mean p90 worst
  puts $handle [format "%-10s %5d  %7.1f  %6.1f  %6.1f" $name $count $mean $p90 $worst]
}

puts $handle "\nspare cells by master"
foreach master [lsort [dict keys $by_master]] {
  puts $handle [format "  %-24s %5d" $master [dict get $by_master $master]]
}
puts $handle "\ngroup      region     cells  target_x  target_y  lower_left_x  lower_left_y  (um; cells of the anchor, or cells a covering group closed)"
foreach row $group_rows {
  lassign $row prefix region region_count cx cy x y
  puts $handle [format "%-10s %-9s %6d  %8.2f  %8.2f  %12.3f  %12.3f" \
    $prefix $region $region_count [micron $cx] [micron $cy] [micron $x] [micron $y]]
}
close $handle

save_stage $stage
finish_checks $stage
