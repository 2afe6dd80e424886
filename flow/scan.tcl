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
