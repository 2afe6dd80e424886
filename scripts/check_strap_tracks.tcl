# Share of the M6 and M7 routing tracks taken by the supply straps

source [file join [file dirname [info script]] layout_common.tcl]
start_check strap_tracks
set limit [setting CHECK_STRAP_MAX_PCT]
set block [read_layout]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Merged length of a list of intervals
proc covered_length {intervals} {
  set length 0
  set reach ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$reach eq "" || $low > $reach} {
      incr length [expr {$high - $low}]
      set reach $high
    } elseif {$high > $reach} {
      incr length [expr {$high - $reach}]
      set reach $high
    }
  }
  return $length
}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set across [list [$core yMin] [$core yMax]]
    set along [list [$core xMin] [$core xMax]]
  } else {
    set across [list [$core xMin] [$core xMax]]
    set along [list [$core yMin] [$core yMax]]
  }

  # Tracks inside the core, on the LEF's pitch
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fatal "the layout has no track grid on $layer_name"
  }
  set tracks {}
  foreach coordinate [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    if {$coordinate >= [lindex $across 0] && $coordinate <= [lindex $across 1]} {
      lappend tracks $coordinate
    }
  }
  if {[llength $tracks] < 2} {
    fatal "no $layer_name tracks inside the core"
  }
  for {set index 1} {$index < [llength $tracks]} {incr index} {
    if {[lindex $tracks $index] - [lindex $tracks $index-1] != $pitch} {
      fatal "$layer_name tracks are not on the LEF pitch of [microns $block $pitch] um"
    }
  }
  set first [lindex $tracks 0]

  # Tracks that a strap takes
  # A track is lost when a minimum-width wire on it would come closer to the
  # strap than the spacing that the LEF asks next to a wire of the strap's width.
  set blocked [dict create]
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        incr straps
        if {$horizontal} {
          set low [$box yMin]; set high [$box yMax]
          set start [$box xMin]; set end [$box xMax]
        } else {
          set low [$box xMin]; set high [$box xMax]
          set start [$box yMin]; set end [$box yMax]
        }
        set width [expr {min($high - $low, $end - $start)}]
        set keepout [expr {[$layer getSpacing $width [expr {$end - $start}]] + [$layer getWidth] / 2}]
        set start [expr {max($start, [lindex $along 0])}]
        set end [expr {min($end, [lindex $along 1])}]
        if {$end <= $start} {
          continue
        }
        set index [expr {max(0, int(ceil(double($low - $keepout - $first) / $pitch)))}]
        for {} {$index < [llength $tracks]} {incr index} {
          set track [lindex $tracks $index]
          if {$track >= $high + $keepout} {
            break
          }
          if {$track > $low - $keepout} {
            dict lappend blocked $index [list $start $end]
          }
        }
      }
    }
  }
  if {$straps == 0} {
    fatal "no VDD or VSS wire on $layer_name"
  }

  set lost 0
  dict for {index intervals} $blocked {
    incr lost [covered_length $intervals]
  }
  set available [expr {double([llength $tracks]) * ([lindex $along 1] - [lindex $along 0])}]
  report_item ${layer_name}_strap_wires $straps - info
  report_item ${layer_name}_tracks_in_core [llength $tracks] - info
  judge_max ${layer_name}_track_share_pct [format %.2f [expr {100.0 * $lost / $available}]] $limit
}
finish_check
