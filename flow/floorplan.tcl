# Floorplan: core size, SRAM columns, pins and taps
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]
set stage floorplan
file delete -force $report_dir/$stage.checks

read_technology
read_libraries
read_verilog $netlist
link_design $design_top
set_timing_setup
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Core size from the netlist's cell and SRAM area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [core_size] core_width core_height rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl
set_layers
if {[llength [$block getRows]] != $rows} {
  puts stderr "floorplan: expected $rows rows, got [llength [$block getRows]]"
  exit 1
}

# SRAM columns
set widths {}
foreach {tag pattern master orientation column row} $macro_plan {
  set width [micron [[[ord::get_db] findMaster $master] getWidth]]
  if {![dict exists $widths $column] || [dict get $widths $column] < $width} {
    dict set widths $column $width
  }
}
set layout [column_layout $core_width $widths]
if {[dict exists $layout error]} {
  puts stderr "floorplan: the SRAM arrangement does not fit: [dict get $layout error]"
  exit 1
}
set stack_rows [expr {[tcl::mathfunc::max {*}[lmap {tag pattern master orientation column row} $macro_plan {set row}]] + 1}]
set band [expr {$core_height - $stack_rows * $macro_height - [lindex $macro_halo 1]}]
if {$band < $min_row_segment} {
  puts stderr "floorplan: the SRAM arrangement does not fit: [format %.2f $band] um of rows above the SRAMs"
  exit 1
}

set m4_grid [track_pattern $block M4 y]
set m5_grid [track_pattern $block M5 x]
set core_x [micron [[$block getCoreArea] xMin]]
set core_y [micron [[$block getCoreArea] yMin]]
set placed {}
set east_edges {}
foreach {tag pattern master orientation column row} $macro_plan {
  set inst [find_macro $pattern $master]
  set width [micron [[$inst getMaster] getWidth]]
  lassign [pin_column [$inst getMaster]] pin_x pin_y

  # pin column on an M5 track, pins on M4 tracks, never closer to the
  # column before than the planned gap once that column was snapped
  set x [expr {$core_x + [dict get $layout column $column]}]
  if {$column > 0} {
    set gap [lindex [dict values [dict get $layout gaps]] $column]
    set x [expr {max($x, [dict get $east_edges [expr {$column - 1}]] + $gap)}]
  }
  set pin_offset [expr {$orientation eq "MY" ? $width - $pin_x : $pin_x}]
  set x [expr {[snap_up [expr {$x + $pin_offset}] $m5_grid] - $pin_offset}]
  set y [expr {$core_y + $row * $macro_height}]
  set y [expr {[snap_up [expr {$y + $pin_y}] $m4_grid] - $pin_y}]

  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu [lindex $macro_halo 0]] [dbu [lindex $macro_halo 1]] \
    [dbu [lindex $macro_halo 0]] [dbu [lindex $macro_halo 1]]
  set east [micron [[$inst getBBox] xMax]]
  if {![dict exists $east_edges $column] || [dict get $east_edges $column] < $east} {
    dict set east_edges $column $east
  }
  lappend placed [format "%-3s %-32s %-16s %-3s x %8.3f y %8.3f" $tag [$inst getName] $master $orientation $x $y]
}
if {[llength [macro_instances]] != [llength $placed]} {
  puts stderr "floorplan: [llength [macro_instances]] SRAMs in the netlist, [llength $placed] in the plan"
  exit 1
}

# Pins
# With a pin table every signal pin takes its edge, layer, place and shape
# from there, and the pin plan is only checked against it
set planned {}
set table_pins {}
if {$pin_table ne ""} {
  set handle [open $pin_table r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![string match "#*" [lindex $lines 0]] || [lindex $lines 1] ne "pin,edge,order,layer,position_um,width_um,depth_um"} {
    puts stderr "floorplan: $pin_table has no generator line and header"
    exit 1
  }
  foreach line [lrange $lines 2 end] {
    lassign [split $line ,] name edge order layer_name position width depth
    if {[$block findBTerm $name] eq "NULL"} {
      puts stderr "floorplan: $pin_table names $name, which is no port"
      exit 1
    }
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east  { set location [list $die_width $position] }
      west  { set location [list 0 $position] }
      default {
        puts stderr "floorplan: $pin_table gives $name the edge '$edge'"
        exit 1
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size [expr {$edge in {north south} ? [list $width $depth] : [list $depth $width]}] \
      -force_to_die_boundary
    dict set table_pins $name [list $edge $layer_name]
  }
}
foreach {edge group} $pin_plan {
  lassign $group span patterns
  set layer_name [dict get $pin_layers $edge]
  set layer [$tech findLayer $layer_name]
  set want [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {[$layer getDirection] ne $want} {
    puts stderr "floorplan: $layer_name is [$layer getDirection], pins on the $edge edge need a $want layer"
    exit 1
  }
  set names [expand_ports $block $patterns]
  if {$pin_table ne ""} {
    foreach name $names {
      if {![dict exists $table_pins $name] || [dict get $table_pins $name] ne [list $edge $layer_name]} {
        puts stderr "floorplan: $pin_table does not put $name on $layer_name at the $edge edge"
        exit 1
      }
      lappend planned $name
    }
    continue
  }
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set grid [track_pattern $block $layer_name $axis]
  set low [expr {$axis eq "x" ? $core_x : $core_y}]
  set length [expr {$axis eq "x" ? $core_width : $core_height}]
  set start [expr {$low + [lindex $span 0] * $length}]
  set step [expr {([lindex $span 1] - [lindex $span 0]) * $length / [llength $names]}]
  if {$step < 2 * [lindex $grid 1]} {
    puts stderr "floorplan: [llength $names] pins do not fit on the $edge edge at [format %.3f $step] um"
    exit 1
  }
  set width [micron [$layer getWidth]]
  set index 0
  foreach name $names {
    if {$name in $planned} {
      puts stderr "floorplan: port $name is planned twice"
      exit 1
    }
    set along [snap_near [expr {$start + ($index + 0.5) * $step}] $grid]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east  { set location [list $die_width $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size [expr {$axis eq "x" ? [list $width $pin_depth] : [list $pin_depth $width]}] \
      -force_to_die_boundary
    lappend planned $name
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $planned} {
    puts stderr "floorplan: port [$bterm getName] has no planned edge"
    exit 1
  }
}

# Taps, with rows cut around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $min_row_segment

# Reports
check_macros $stage
report_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle [format "\ncore %.3f x %.3f um, die %.3f x %.3f um, %d rows, %.2f um of rows above the SRAMs" \
  $core_width $core_height $die_width $die_height $rows $band]
puts $handle "gaps between SRAM columns, west to east (um):"
dict for {name width} [dict get $layout gaps] {
  puts $handle [format "  %-9s %7.3f" $name $width]
}
puts $handle "SRAMs:"
foreach line $placed {
  puts $handle "  $line"
}
close $handle

save_stage $stage
finish_checks $stage
