#!/usr/bin/env tclsh
# Floorplan check of churn_eac; options and defaults are in the dict below

set options [dict create -settings flow/settings.tcl -floorplan "" -placed "" -platform "" -chains 1]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "check_floorplan: unknown option $key"
    exit 1
  }
  dict set options $key $value
}

set violations 0
set passed 0
proc violation {message} {
  global violations
  incr violations
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  global passed
  incr passed
  puts "check_floorplan: ok   $message"
}
proc fatal {message} {
  puts "check_floorplan: FAIL $message"
  puts "check_floorplan: cannot go on"
  exit 1
}

proc slurp {path} {
  if {$path eq "" || ![file readable $path]} {
    fatal "cannot read '$path'"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Settings and plan arithmetic
set settings_file [dict get $options -settings]
if {![file readable $settings_file]} {
  fatal "cannot read settings '$settings_file'"
}
if {[catch {source $settings_file} message]} {
  fatal "settings '$settings_file' do not load: $message"
}
source [file join [file dirname [info script]] .. flow plan.tcl]
set platform [dict get $options -platform]
if {$platform eq ""} {
  set platform $platform_dir
}

# LEF: cell and SRAM sizes, SRAM pin columns
set sizes {}
set pin_columns {}
foreach path [lsort [glob -nocomplain $platform/lef/*.lef]] {
  set text [slurp $path]
  set macro ""
  foreach line [split $text "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      set macro ""
    }
  }
}
foreach master $sram_masters {
  if {![dict exists $sizes $master]} {
    fatal "no LEF for $master under $platform/lef"
  }
  set xs {}
  set ys {}
  set signal 0
  foreach line [split [slurp $platform/lef/$master.lef] "\n"] {
    if {[regexp {^\s*PIN\s} $line]} {
      set signal 0
    } elseif {[regexp {^\s*USE\s+SIGNAL} $line]} {
      set signal 1
    } elseif {$signal && [regexp {^\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $line -> x1 y1 x2 y2]} {
      lappend xs [expr {($x1 + $x2) / 2.0}]
      lappend ys [expr {($y1 + $y2) / 2.0}]
    }
  }
  if {$xs eq {} || [llength [lsort -unique -real $xs]] != 1} {
    fatal "signal pins of $master are not in one column"
  }
  dict set pin_columns $master [list [lindex $xs 0] [lindex [lsort -real $ys] 0]]
}

# DEF reader: units, die, rows, components, pins and nets
proc read_def {path} {
  set text [slurp $path]
  set def [dict create]
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    fatal "$path has no UNITS"
  }
  dict set def units $units
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2]} {
    fatal "$path has no rectangular DIEAREA"
  }
  dict set def die [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $units}}]

  set rows {}
  foreach {all x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    lappend rows [list [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($x + $count * $step) / $units}]]
  }
  dict set def rows $rows

  # statements of a section, each from its dash to its semicolon
  foreach section {COMPONENTS PINS NETS} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text]
    if {$start < 0 || $end < $start} {
      fatal "$path has no $section section"
    }
    set statements {}
    set current ""
    foreach line [lrange [split [string range $text $start $end] "\n"] 2 end] {
      if {$current eq "" && ![regexp {^\s*- } $line]} {
        if {[string trim $line] ne ""} {
          fatal "unparsed line in $section of $path: [string range $line 0 80]"
        }
        continue
      }
      append current " " $line
      if {[regexp {;\s*$} $line]} {
        lappend statements $current
        set current ""
      }
    }
    dict set def $section $statements
  }

  set components {}
  foreach statement [dict get $def COMPONENTS] {
    if {![regexp {^\s*- (\S+) (\S+)} $statement -> name master]} {
      fatal "unparsed component in $path: [string range $statement 0 80]"
    }
    set entry [dict create master $master]
    if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
      dict set entry status $status
      dict set entry x [expr {double($x) / $units}]
      dict set entry y [expr {double($y) / $units}]
      dict set entry orient $orient
    }
    if {[regexp {\+ HALO (\d+) (\d+) (\d+) (\d+)} $statement -> left bottom right top]} {
      dict set entry halo [lmap value [list $left $bottom $right $top] {expr {double($value) / $units}}]
    }
    dict set components $name $entry
  }
  dict set def components $components

  set pins {}
  foreach statement [dict get $def PINS] {
    regexp {^\s*- (\S+)} $statement -> name
    if {[regexp {\+ SPECIAL} $statement]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} \
        $statement -> layer x1 y1 x2 y2 x y]} {
      dict set pins $name {}
      continue
    }
    dict set pins $name [dict create layer $layer \
      box [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {expr {double($value) / $units}}]]
  }
  dict set def pins $pins

  set nets {}
  set pin_net {}
  foreach statement [dict get $def NETS] {
    if {![regexp {^\s*- (\S+)} $statement -> name]} {
      fatal "unparsed net in $path: [string range $statement 0 80]"
    }
    set terms [regexp -all -inline {\( (\S+) (\S+) \)} $statement]
    set members {}
    foreach {all owner pin} $terms {
      lappend members [list $owner $pin]
      dict set pin_net "$owner $pin" $name
    }
    dict set nets $name $members
  }
  dict set def nets $nets
  dict set def pin_net $pin_net
  return $def
}

proc bbox {def name} {
  global sizes
  set entry [dict get [dict get $def components] $name]
  lassign [dict get $sizes [dict get $entry master]] width height
  if {[dict get $entry orient] in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [dict get $entry x]
  set y [dict get $entry y]
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc core_box {def} {
  set rows [dict get $def rows]
  if {$rows eq {}} {
    fatal "no rows"
  }
  set x1 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set y2 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $::row_height}]
  return [list $x1 $y1 $x2 $y2]
}

# Technology and settings
set tech_lef $platform/$derived_tech_lef_name
set layers [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*$} [slurp $tech_lef]]
set layers [lmap {all name} $layers {set name}]
set above {}
foreach name {V7 M8 V8 M9 V9 Pad} {
  if {$name in $layers} {
    lappend above $name
  }
}
if {$above eq {}} {
  pass "derived technology LEF stops at M7"
} else {
  violation "derived technology LEF still defines [join $above {, }]"
}

proc layer_list {range} {
  if {[regexp {^M(\d+)-M(\d+)$} $range -> low high]} {
    return [lmap index [lsort -integer [list $low $high]] {set index}]
  }
  if {[regexp {^M(\d+)$} $range -> level]} {
    return [list $level $level]
  }
  return {}
}
foreach {label range} [list "signal routing layers" $signal_layers "clock routing layers" $clock_layers \
    "top supply layer" $supply_top_layer "top routing layer" $top_routing_layer] {
  lassign [layer_list $range] low high
  if {$low eq ""} {
    violation "$label '$range' is not a metal layer or range"
  } elseif {$low < 1 || $high > 7} {
    violation "$label $range reach beyond M1..M7"
  } else {
    pass "$label $range within M1..M7"
  }
}

# Utilization at the floorplan stage
set floorplan [read_def [dict get $options -floorplan]]
lassign [core_box $floorplan] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set cell_area 0.0
set macro_area 0.0
dict for {name entry} [dict get $floorplan components] {
  set master [dict get $entry master]
  if {![dict exists $sizes $master]} {
    fatal "no LEF size for $master"
  }
  if {$master eq $tap_cell} {
    continue
  }
  lassign [dict get $sizes $master] width height
  if {$master in $sram_masters} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_window low high
set text [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
if {$utilization < $low || $utilization > $high} {
  violation "$text, outside [expr {100 * $low}]..[expr {100 * $high}]%"
} else {
  pass $text
}
# Outline: the settings' rows and sites, and a die within the aspect
# window with its wide edges north and south
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {$rows != $core_rows || $sites != $core_sites} {
  violation "core has $rows rows of $sites sites, planned $core_rows rows of $core_sites sites"
} else {
  pass "core has the planned $rows rows of $sites sites"
}
lassign [dict get $floorplan die] die_x1 die_y1 die_x2 die_y2
set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
set text [format "die %.3f x %.3f um, %.1f um2, %.3f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
  [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}] $aspect]
lassign $aspect_window aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  violation "$text, outside $aspect_low:1..$aspect_high:1 with the wide edges north and south"
} else {
  pass $text
}

# Placed layout
set placed [read_def [dict get $options -placed]]
set components [dict get $placed components]
lassign [core_box $placed] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
lassign [dict get $placed die] die_x1 die_y1 die_x2 die_y2

# SRAMs: orientation, column, row, track grid and keep-out
set widths {}
foreach {tag pattern master orientation column row} $macro_plan {
  set width [lindex [dict get $sizes $master] 0]
  if {![dict exists $widths $column] || [dict get $widths $column] < $width} {
    dict set widths $column $width
  }
}
set layout [column_layout $core_width $widths]
if {[dict exists $layout error]} {
  violation "SRAM columns do not fit the core: [dict get $layout error]"
  set layout {}
}
set def_orient {R0 N MY FN MX FS R180 S}
set seen {}
set column_edges {}
foreach {tag pattern master orientation column row} $macro_plan {
  set found {}
  dict for {name entry} $components {
    if {[dict get $entry master] eq $master && [string match $pattern $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    violation "$tag: [llength $found] instances of $master match $pattern"
    continue
  }
  set name [lindex $found 0]
  lappend seen $name
  set entry [dict get $components $name]
  if {![dict exists $entry orient]} {
    violation "$tag $name is not placed"
    continue
  }
  if {[dict get $entry status] ne "FIXED"} {
    violation "$tag $name is [dict get $entry status], not FIXED"
  }
  if {[dict get $entry orient] ne [dict get $def_orient $orientation]} {
    violation "$tag $name in orientation [dict get $entry orient] instead of $orientation ([dict get $def_orient $orientation])"
  } else {
    pass "$tag $name orientation $orientation"
  }
  lassign [bbox $placed $name] x1 y1 x2 y2

  # column: the planned west edge, at most one track pitch and a pair gap
  # to the east after snapping
  if {$layout ne {}} {
    set planned [expr {$core_x1 + [dict get $layout column $column]}]
    if {$x1 < $planned - 0.001 || $x1 > $planned + 0.3} {
      violation [format "%s %s west edge at %.3f um, column %d planned at %.3f um" $tag $name $x1 $column $planned]
    } else {
      pass [format "%s in column %d at x %.3f um" $tag $column $x1]
    }
  }
  set want_y [expr {$core_y1 + $row * $macro_height}]
  if {abs($y1 - $want_y) > 0.05} {
    violation [format "%s %s at y %.3f um, row %d planned at %.3f um" $tag $name $y1 $row $want_y]
  }

  # signal pins on the M4 and M5 tracks
  lassign [dict get $pin_columns $master] pin_x pin_y
  set pin_x [expr {$orientation eq "MY" ? $x2 - $pin_x : $x1 + $pin_x}]
  set pin_y [expr {$y1 + $pin_y}]
  if {![on_grid $pin_x $macro_grid_x] || ![on_grid $pin_y $macro_grid_y]} {
    violation [format "%s %s pins at x %.3f y %.3f um are off the M5 and M4 tracks" $tag $name $pin_x $pin_y]
  }

  # keep-out: a halo, and no row inside it
  lassign $macro_halo halo_x halo_y
  if {![dict exists $entry halo]} {
    violation "$tag $name has no halo"
  } else {
    lassign [dict get $entry halo] left bottom right top
    if {$left < $halo_x - 0.001 || $right < $halo_x - 0.001 || $top < $halo_y - 0.001} {
      violation "$tag $name halo [dict get $entry halo] is under $macro_halo"
    }
  }
  set inside 0
  foreach row_box [dict get $placed rows] {
    lassign $row_box rx1 ry1 rx2
    set ry2 [expr {$ry1 + $row_height}]
    if {$rx1 < $x2 + $halo_x - 0.001 && $rx2 > $x1 - $halo_x + 0.001 && \
        $ry1 < $y2 + $halo_y - 0.001 && $ry2 > $y1 - $halo_y + 0.001} {
      incr inside
    }
  }
  if {$inside} {
    violation "$tag $name has $inside rows inside its keep-out"
  } else {
    pass "$tag keep-out clear of rows"
  }
}
dict for {name entry} $components {
  if {[dict get $entry master] in $sram_masters && $name ni $seen} {
    violation "SRAM $name is not in the plan"
  }
}

# Rows: none shorter than the tap rule allows
set short 0
foreach row_box [dict get $placed rows] {
  lassign $row_box rx1 ry1 rx2
  if {$rx2 - $rx1 < $min_row_segment} {
    incr short
  }
}
if {$short} {
  violation "$short row segments under $min_row_segment um"
} else {
  pass "no row segment under $min_row_segment um"
}

# Pins on their planned edges and layers
set planned_pins {}
foreach {edge group} $pin_plan {
  lassign $group span patterns
  foreach pattern $patterns {
    set matched 0
    dict for {name pin} [dict get $placed pins] {
      if {[string match $pattern $name]} {
        dict set planned_pins $name $edge
        incr matched
      }
    }
    if {!$matched} {
      violation "no pin matches $pattern"
    }
  }
}
set misplaced 0
dict for {name pin} [dict get $placed pins] {
  if {![dict exists $planned_pins $name]} {
    violation "pin $name has no planned edge"
    incr misplaced
    continue
  }
  set edge [dict get $planned_pins $name]
  if {$pin eq {}} {
    violation "pin $name is not placed"
    incr misplaced
    continue
  }
  lassign [dict get $pin box] x1 y1 x2 y2
  set on [dict create \
    north [expr {abs($y2 - $die_y2) < 0.001}] south [expr {abs($y1 - $die_y1) < 0.001}] \
    east [expr {abs($x2 - $die_x2) < 0.001}] west [expr {abs($x1 - $die_x1) < 0.001}]]
  if {![dict get $on $edge]} {
    violation [format "pin %s at (%.3f %.3f) is off its %s edge" $name $x1 $y1 $edge]
    incr misplaced
  } elseif {[dict get $pin layer] ne [dict get $pin_layers $edge]} {
    violation "pin $name on [dict get $pin layer], planned [dict get $pin_layers $edge]"
    incr misplaced
  } elseif {($edge in {north south}) != ($y2 - $y1 > $x2 - $x1)} {
    violation "pin $name does not run into the core from its $edge edge"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "[dict size [dict get $placed pins]] pins on their planned edges and layers"
}

# Pins at the places and in the shapes of the product's pin table
if {$pin_table ne ""} {
  set lines [split [string trim [slurp $pin_table]] "\n"]
  set moved 0
  set rows 0
  foreach line [lrange $lines 2 end] {
    lassign [split $line ,] name edge order layer position width depth
    incr rows
    if {![dict exists [dict get $placed pins] $name] || [dict get $placed pins $name] eq {}} {
      violation "pin $name of $pin_table is not placed"
      incr moved
      continue
    }
    lassign [dict get $placed pins $name box] x1 y1 x2 y2
    set along [expr {$edge in {north south} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
    set across [expr {$edge in {north south} ? $x2 - $x1 : $y2 - $y1}]
    set into [expr {$edge in {north south} ? $y2 - $y1 : $x2 - $x1}]
    if {abs($along - $position) > 0.0005 || abs($across - $width) > 0.0005 || abs($into - $depth) > 0.0005} {
      violation [format "pin %s at %.3f um, %.3f by %.3f um, table %.3f um, %.3f by %.3f um" \
        $name $along $across $into $position $width $depth]
      incr moved
    }
  }
  if {$rows != [dict size [dict get $placed pins]]} {
    violation "$pin_table has $rows pins, the layout [dict size [dict get $placed pins]]"
  } elseif {!$moved} {
    pass "$rows pins at the places and in the shapes of $pin_table"
  }
}

# Scan chains: scan_in[k] through SI and QN, and buffers, to scan_out[k]
if {[dict get $options -chains]} {
  set nets [dict get $placed nets]
  set pin_net [dict get $placed pin_net]
  set scan_registers {}
  dict for {name entry} $components {
    if {[string match {SDF[HL]x*} [dict get $entry master]]} {
      dict set scan_registers $name 0
    }
  }
  set chain_count 0
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_port "scan_in\[$index\]"
    set out_port "scan_out\[$index\]"
    if {![dict exists $pin_net "PIN $in_port"]} {
      violation "chain $index: $in_port drives no net"
      continue
    }
    set net [dict get $pin_net "PIN $in_port"]
    set length 0
    set last ""
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
      # registers and ports behind this net, through buffers and inverters
      set next {}
      set frontier [list $net]
      set visited [dict create $net 1]
      while {$frontier ne {}} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach member [dict get $nets $current] {
          lassign $member owner pin
          if {$owner eq "PIN"} {
            if {[string match {scan_out*} $pin]} {
              set ended $pin
            }
            continue
          }
          set master [dict get $components $owner master]
          if {$pin eq "SI" && [dict exists $scan_registers $owner]} {
            lappend next $owner
          } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && [dict exists $pin_net "$owner Y"]} {
            set out [dict get $pin_net "$owner Y"]
            if {![dict exists $visited $out]} {
              dict set visited $out 1
              lappend frontier $out
            }
          }
        }
      }
      if {$ended ne "" || [llength $next] != 1} {
        if {[llength $next] > 1} {
          violation "chain $index forks after [expr {$last eq "" ? $in_port : $last}] into [llength $next] scan inputs"
        }
        break
      }
      set owner [lindex $next 0]
      if {[dict get $scan_registers $owner]} {
        violation "chain $index passes $owner twice"
        break
      }
      dict set scan_registers $owner [expr {$index + 1}]
      incr length
      set last $owner
      if {![dict exists $pin_net "$owner QN"]} {
        break
      }
      set net [dict get $pin_net "$owner QN"]
    }
    if {$ended ne $out_port} {
      violation "chain $index from $in_port ends at '[expr {$ended eq "" ? "no port" : $ended}]' after $length registers"
      continue
    }
    if {[string match $scan_sync_pattern $last] && [regexp {stage1_} $last]} {
      violation "chain $index ends on synchronizer first stage $last"
      continue
    }
    incr chain_count
    pass "chain $index: $in_port to $out_port through $length registers"
  }
  if {$chain_count != $scan_chain_count} {
    violation "$chain_count of $scan_chain_count scan chains intact"
  }
  set loose 0
  dict for {name chain} $scan_registers {
    if {!$chain} {
      incr loose
    }
  }
  if {$loose} {
    violation "$loose scan registers on no chain"
  }
}

puts "check_floorplan: $passed passed, $violations failed"
exit [expr {$violations > 0}]
