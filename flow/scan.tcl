# Scan helpers shared by the swap and stitch stages

proc base_cell {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name "" base
  return $base
}

proc vt_suffix {master_name} {
  regexp {(_ASAP7_75t_[A-Z]+)$} $master_name -> suffix
  return $suffix
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind value
    if {$kind eq "port"} {
      return $value
    }
    set inst [$value getInst]
    set next ""
    foreach input [single_input $inst] {
      set name [[$input getMTerm] getName]
      if {[[$input getMTerm] getSigType] eq "CLOCK" || $name eq "CLK"} {
        set next $input
      }
    }
    if {$next eq "" && [llength [single_input $inst]] == 1} {
      set next [lindex [single_input $inst] 0]
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    puts stderr "scan: [$inst getName] has no pin $name"
    exit 1
  }
  return $iterm
}

# Net on a port, made if the netlist left it without one
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts stderr "scan: no port $name"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Synchronizer stage of a register from its name, 0 for other registers
proc sync_stage {name} {
  global scan_sync_pattern
  if {[string match $scan_sync_pattern $name] && [regexp {stage(\d+)} $name -> stage]} {
    return $stage
  }
  return 0
}

# Registers of chain k from scan_in[k] to scan_out[k], following SI and QN
# through buffers. Returns the list and the net ahead of the first SI.
proc trace_chain {index} {
  set net [port_net "scan_in\[$index\]"]
  set chain {}
  set head_net {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    # the next SI sits on this net or behind buffers that repair put on it
    set next {}
    set frontier [list $net]
    while {$next eq {} && $frontier ne {}} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {SDF[HL]x*} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} $master] && [[pin_of $inst Y] getNet] ne "NULL"} {
          lappend frontier [[pin_of $inst Y] getNet]
        }
      }
    }
    if {$next eq {}} {
      return [list $chain $head_net]
    }
    if {$chain eq {}} {
      set head_net $current
    }
    lappend chain $next
    set net [[pin_of $next QN] getNet]
  }
  return [list $chain $head_net]
}

# Chain k again with the same registers, grouped by the clock net at their
# CLK pins. Groups keep the chain's order of their mean position, and each
# synchronizer's stages and the leading falling-edge registers stay as
# stitched.
proc order_chain_by_clock_net {index} {
  lassign [trace_chain $index] chain head_net

  set units {}
  set unit {}
  foreach inst $chain {
    set stage_number [sync_stage [$inst getName]]
    if {$unit ne {} && ($stage_number <= 1 || [sync_stage [[lindex $unit end] getName]] == 0)} {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
  }
  if {$unit ne {}} {
    lappend units $unit
  }

  set leading {}
  set groups {}
  set position 0
  foreach unit $units {
    set first [lindex $unit 0]
    if {[string match {SDFL*} [[$first getMaster] getName]]} {
      lappend leading {*}$unit
    } else {
      set key [[[pin_of $first CLK] getNet] getName]
      dict lappend groups $key [list $position $unit]
    }
    incr position [llength $unit]
  }
  set ranked {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $key]
  }
  set ordered $leading
  foreach pair [lsort -real -index 0 $ranked] {
    foreach member [dict get $groups [lindex $pair 1]] {
      lappend ordered {*}[lindex $member 1]
    }
  }
  if {[sync_stage [[lindex $ordered end] getName]] == 1} {
    return -code error "chain $index would end on synchronizer first stage"
  }

  # Rewire SI along the new order, then the output buffer
  set previous $head_net
  foreach inst $ordered {
    set si [pin_of $inst SI]
    $si disconnect
    $si connect $previous
    set previous [[pin_of $inst QN] getNet]
  }
  set output_buffer [[ord::get_db_block] findInst "scan_out_${index}_buffer"]
  if {$output_buffer eq "NULL"} {
    return -code error "chain $index has no output buffer"
  }
  set buffer_input [pin_of $output_buffer A]
  $buffer_input disconnect
  $buffer_input connect $previous
  return [list [llength $chain] [clock_net_changes $chain] [clock_net_changes $ordered]]
}

proc clock_net_changes {chain} {
  set changes 0
  set last {}
  foreach inst $chain {
    set net [[pin_of $inst CLK] getNet]
    if {$last ne {} && $net ne $last} {
      incr changes
    }
    set last $net
  }
  return $changes
}
