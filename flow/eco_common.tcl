# Shared steps of the functional ECO and its repair pass

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "eco_function: no instance $name"
    exit 1
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts stderr "eco_function: [$inst getName] has no pin $pin"
    exit 1
  }
  return $iterm
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Move one pin to a net, and note both nets as touched and the pin as one
# that left its old net
proc attach {iterm name} {
  global touched left_pins
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq $name} {
      return
    }
    dict set touched [$old getName] 1
    lappend left_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName]]
    $iterm disconnect
  }
  $iterm connect [net_named $name]
  dict set touched $name 1
}

# Legalize the new cells alone, then refill. Wires of other nets on M1 and
# M2 over a new cell would block its pins, so those nets are routed again.
proc place_new_cells {new_insts} {
  global filler_cells stage touched
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $filler_cells
  global_connect
  if {[catch {check_placement -verbose} message]} {
    flag $stage "illegal placement: $message"
  }

  set boxes {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set low_layers {M1 M2 V1}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set blocked 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    # Clock nets stay as they are, since their wires set the skew
    if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
        continue
      }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] 1
      incr blocked
    }
  }
  return $blocked
}

# The touched nets lose their wires and are routed again; every other wire
# stays. The list goes to the router's hold and splice steps.
proc release_touched {path} {
  global touched
  set block [ord::get_db_block]
  set routed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr routed
    }
  }
  set handle [open $path w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  return $routed
}
