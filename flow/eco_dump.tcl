# Spare cells and the patch's anchors in the base layout, for the mapping
source [file join [file dirname [info script]] common.tcl]
set stage eco_dump
set base_dir [setting_from_env FLOW_BASE_DIR ""]
set anchors_file [setting_from_env FLOW_ECO_ANCHORS ""]
set dump_file [setting_from_env FLOW_ECO_DUMP ""]
set nets_file [setting_from_env FLOW_ECO_NETS ""]
if {$base_dir eq "" || $anchors_file eq "" || $dump_file eq ""} {
  puts stderr "eco_dump: FLOW_BASE_DIR, FLOW_ECO_ANCHORS and FLOW_ECO_DUMP must be set"
  exit 1
}

read_libraries
read_db $base_dir/eco.odb
set block [ord::get_db_block]

proc centre {box} {
  return [format "%d %d" [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {iterm} {
  if {[catch {$iterm getBBox} box] || $box eq "NULL"} {
    return [centre [[$iterm getInst] getBBox]]
  }
  return [centre $box]
}

# Registers are found by their RTL name, ahead of the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  set cut [string first \$ $plain]
  if {$cut > 0} {
    dict lappend registers [string range $plain 0 $cut-1] $inst
  }
}

proc find_anchor {name} {
  global block registers
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict exists $registers $name] && [llength [dict get $registers $name]] == 1} {
    return [lindex [dict get $registers $name] 0]
  }
  puts stderr "eco_dump: no single instance for anchor $name"
  exit 1
}

set out [open $dump_file w]

# Wire shapes of a net on the layers that a branch may start from, so that
# the mapping can choose where a new load taps the net
set tap_layers {M1 M2 M3 M4 M5}
set dumped {}
proc dump_shapes {net} {
  global out tap_layers dumped
  if {[dict exists $dumped [$net getName]]} {
    return
  }
  dict set dumped [$net getName] 1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer in $tap_layers} {
      puts $out [list shape [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# Spare cells, with the nets on their pins
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $out [list spare [$inst getName] [[$inst getMaster] getName] {*}[centre [$inst getBBox]] $pins]
}

# A spare flop's output net already runs to the next scan input, and the
# patch's loads tap it
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop_* [$inst getName]]} {
    dump_shapes [[$inst findITerm QN] getNet]
  }
}

# Anchors: the net on each pin, and for a split the loads that move
set handle [open $anchors_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "register"} {
    puts $out [list register {*}[lrange $line 1 2]]
    continue
  }
  lassign $line port kind name pin other
  if {[string match func* $kind]} {
    continue
  }
  set inst [find_anchor $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts stderr "eco_dump: $name has no pin $pin"
    exit 1
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts stderr "eco_dump: $name/$pin is not connected"
    exit 1
  }
  puts $out [list anchor $port $kind [$inst getName] $pin [$net getName] {*}[pin_place $iterm] $other]
  dump_shapes $net
  if {$kind eq "split"} {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      puts $out [list load $port [[$load getInst] getName] [[$load getMTerm] getName] {*}[pin_place $load]]
    }
  }
}
close $handle

# Nets found by their function: each candidate with its driver's place
if {$nets_file ne ""} {
  set handle [open $nets_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] < 2} {
      continue
    }
    set port [lindex $line 0]
    foreach name [lrange $line 1 end] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts stderr "eco_dump: no net $name for $port"
        exit 1
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        puts stderr "eco_dump: net $name of $port has no driver"
        exit 1
      }
      puts $out [list candidate $port $name {*}[pin_place $driver]]
      dump_shapes $net
    }
  }
  close $handle
}
close $out
puts "eco_dump: wrote $dump_file"
