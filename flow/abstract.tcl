# LEF abstract of the post-ECO layout
source [file join [file dirname [info script]] common.tcl]
set stage abstract
set view_stage [setting_from_env FLOW_VIEW_STAGE eco]
set view_dir [setting_from_env FLOW_VIEW_DIR $flow_dir/views]
set view_top [setting_from_env FLOW_VIEW_TOP $design_top]
file delete -force $report_dir/$stage.checks $report_dir/$stage.rpt

read_db $flow_dir/$view_stage.odb
if {[[ord::get_db_block] getName] ne $view_top} {
  puts stderr "abstract: $flow_dir/$view_stage.odb holds [[ord::get_db_block] getName], not $view_top"
  exit 1
}
file mkdir $view_dir
set lef_file $view_dir/$view_top.lef
write_abstract_lef $lef_file.raw

# Routing layers up to the top one, in stack order
set metals {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
  }
  if {[$layer getName] eq $top_routing_layer} {
    break
  }
}

# The writer also blocks the threshold-voltage implants of the cells. A
# chip's router has no use for those, so only the metal obstructions stay.
set handle [open $lef_file.raw r]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped {}
set section ""
set skipping 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set section pin
  } elseif {[regexp {^  OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^  END\s*$} $line] && $section eq "obs"} {
    set section ""
    set skipping 0
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$layer ni $metals} {
      if {$section ne "obs"} {
        puts stderr "abstract: pin shape on $layer, outside [lindex $metals 0] to [lindex $metals end]"
        exit 1
      }
      set skipping 1
      continue
    }
    set skipping 0
  }
  if {$skipping && $section eq "obs"} {
    if {[regexp {^\s+RECT } $line]} {
      dict incr dropped $layer
    }
    continue
  }
  lappend kept $line
}
set handle [open $lef_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $lef_file.raw

# Outline, pins and layers as written
set block [ord::get_db_block]
set die [$block getDieArea]
set size [format "%g BY %g" [micron [$die dx]] [micron [$die dy]]]
set text [join $kept "\n"]
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  puts stderr "abstract: no SIZE in $lef_file"
  exit 1
}
if {[format "%g BY %g" $width $height] ne $size} {
  puts stderr "abstract: SIZE $width BY $height, die $size"
  exit 1
}
set pins [regexp -all -line {^  PIN } $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  puts stderr "abstract: $pins pins in $lef_file, $ports ports in the block"
  exit 1
}
set layers [lsort -unique [lmap entry [regexp -all -inline {LAYER \S+ ;} $text] {lindex $entry 1}]]

# Share of the die that each layer's obstructions cover. The writer gives
# each layer's obstructions as rectangles that do not overlap.
set obstruction_start [lsearch -regexp $kept {^  OBS\s*$}]
if {$obstruction_start < 0} {
  puts stderr "abstract: no obstructions in $lef_file"
  exit 1
}
set obstructed {}
set die_area [expr {$width * $height}]
set layer ""
foreach line [lrange $kept $obstruction_start end] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {![dict exists $obstructed $layer]} {
      dict set obstructed $layer 0.0
    }
    dict set obstructed $layer [expr {[dict get $obstructed $layer] + ($x2 - $x1) * ($y2 - $y1)}]
  }
}

set handle [open $report_dir/$stage.rpt w]
puts $handle "database $flow_dir/$view_stage.odb"
puts $handle "lef $lef_file"
puts $handle "size $width BY $height"
puts $handle "pins $pins"
puts $handle "layers $layers"
dict for {layer area} $obstructed {
  puts $handle [format "obstructed_pct %s %.1f" $layer [expr {100.0 * $area / $die_area}]]
}
dict for {layer count} $dropped {
  puts $handle "dropped_obstruction_rects $layer $count"
}
close $handle
finish_checks $stage
