# Scan chains stitched by location, scan enable buffered
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage scan_stitch
file delete -force $report_dir/$stage.checks

load_stage spares
set block [ord::get_db_block]
set database [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a Hilbert curve over the core, so that neighbours on the
# curve are neighbours on the die
proc hilbert_index {x y order} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops by clock, synchronizer stages kept together in stage order
set core [$block getCoreArea]
set order 10
set cells [expr {1 << $order}]
set units {}
set sync_groups {}
foreach inst [scan_flops] {
  set name [$inst getName]
  set clock [clock_source [pin_of $inst CLK]]
  if {$clock ni [dict keys $scan_domains]} {
    flag $stage "scan register $name is clocked from '$clock'"
    continue
  }
  set stage_number [sync_stage $name]
  if {$stage_number > 0} {
    regsub {stage\d+} $name {stage#} key
    dict lappend sync_groups "$clock $key" [list $stage_number $inst]
    continue
  }
  dict lappend units $clock [list $inst]
}
set sync_count 0
dict for {key members} $sync_groups {
  lassign $key clock
  set ordered [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  if {[sync_stage [[lindex $ordered 0] getName]] != 1} {
    flag $stage "synchronizer [lindex $key 1] has no first stage"
  }
  dict lappend units $clock $ordered
  incr sync_count
}

proc unit_key {unit} {
  global core cells order
  lassign [centre [lindex $unit end]] x y
  set cx [expr {min($cells - 1, max(0, ($x - [$core xMin]) * $cells / [$core dx]))}]
  set cy [expr {min($cells - 1, max(0, ($y - [$core yMin]) * $cells / [$core dy]))}]
  return [hilbert_index $cx $cy $order]
}

# Chains: each clock's curve cut into pieces of equal length
set chains {}
set chain_clock {}
set index 0
dict for {clock count} $scan_domains {
  if {![dict exists $units $clock]} {
    flag $stage "no scan registers on $clock"
    continue
  }
  set sorted [lmap pair [lsort -integer -index 0 [lmap unit [dict get $units $clock] {list [unit_key $unit] $unit}]] {lindex $pair 1}]
  set total 0
  foreach unit $sorted {
    incr total [llength $unit]
  }
  set pieces {}
  set piece {}
  set filled 0
  set made 0
  foreach unit $sorted {
    set target [expr {($made + 1) * $total / $count}]
    if {$piece ne {} && $filled + [llength $unit] / 2.0 > $target && $made < $count - 1} {
      lappend pieces $piece
      set piece {}
      incr made
    }
    lappend piece {*}$unit
    incr filled [llength $unit]
  }
  lappend pieces $piece

  # pieces west to east take the scan ports in bit order, each piece
  # running from the end nearer its input
  set by_x {}
  foreach piece $pieces {
    set sum 0
    foreach inst $piece {
      incr sum [lindex [centre $inst] 0]
    }
    lappend by_x [list [expr {$sum / [llength $piece]}] $piece]
  }
  foreach pair [lsort -integer -index 0 $by_x] {
    set piece [lindex $pair 1]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      puts stderr "scan_stitch: no port scan_in\[$index\]"
      exit 1
    }
    set port_box [$port getBBox]
    lassign [centre [lindex $piece 0]] x0 y0
    lassign [centre [lindex $piece end]] x1 y1
    set px [$port_box xMin]
    set py [$port_box yMin]
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      # reversing keeps each synchronizer's stages in order only if they
      # are reversed back
      set reversed {}
      set group {}
      foreach inst [lreverse $piece] {
        set group [linsert $group 0 $inst]
        if {[sync_stage [$inst getName]] <= 1} {
          lappend reversed {*}$group
          set group {}
        }
      }
      set piece [concat $reversed $group]
    }
    # falling-edge registers lead
    set leading {}
    set trailing {}
    foreach inst $piece {
      if {[string match {SDFL*} [[$inst getMaster] getName]]} {
        lappend leading $inst
      } else {
        lappend trailing $inst
      }
    }
    dict set chains $index [concat $leading $trailing]
    dict set chain_clock $index $clock
    incr index
  }
}
if {$index != $scan_chain_count} {
  flag $stage "$index scan chains, $scan_chain_count planned"
}

# Wiring: scan_in[k], SI to QN along the chain, a buffer to scan_out[k]
set output_master [$database findMaster $scan_output_buffer]
dict for {index chain} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [pin_of $inst SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [pin_of $inst QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $previous
    }
  }

  # the scan output was tied low in the netlist, so the tie cell goes once
  # nothing else reads it
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set readers [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        if {[string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_${index}_net"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $output_master "scan_out_${index}_buffer"]
  [pin_of $buffer A] connect $previous
  [pin_of $buffer Y] connect $out_net
  set port_box [$port getBBox]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$output_master getWidth])}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$output_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Scan enable: the scan registers' SE pins on a tree of buffers by recursive
# bisection. Buffers that placement put on the port net are left to the
# port's other readers and removed once nothing reads them.
set enable_net [port_net $scan_enable_port]
set old_tree {}
set frontier [list $enable_net]
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend old_tree $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
set loads {}
foreach inst [scan_flops] {
  set iterm [pin_of $inst SE]
  $iterm disconnect
  $iterm connect $enable_net
  lappend loads [concat [list $iterm] [centre $inst]]
}
set removed 1
set swept 0
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $old_tree {
    set readers 0
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL"} {
      set readers [llength [$output_net getBTerms]]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        }
      }
    }
    if {$readers == 0} {
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      set removed 1
      incr swept
    } else {
      lappend kept $inst
    }
  }
  set old_tree $kept
}

# Loads in as few groups of at most limit as the count allows, split along
# the wider spread
proc bisect {loads limit} {
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set split [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $limit] \
                 [bisect [lrange $sorted $split end] $limit]]
}

set buffer_master [$database findMaster $scan_buffer]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [bisect $loads $scan_enable_fanout] {
    set name "scan_en_l${level}_${group_index}"
    set net [odb::dbNet_create $block "${name}_net"]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [pin_of $buffer Y] connect $net
    set input [pin_of $buffer A]
    $input connect $enable_net
    lappend next [list $input $x $y]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
global_connect

# Chain report and checks
set handle [open $report_dir/$stage.chains w]
dict for {index chain} $chains {
  set last [lindex $chain end]
  if {[sync_stage [$last getName]] == 1} {
    flag $stage "chain $index ends on synchronizer first stage [$last getName]"
  }
  puts $handle [format "chain %d %s %d registers, scan_in\[%d\] to scan_out\[%d\]" \
    $index [dict get $chain_clock $index] [llength $chain] $index $index]
}
close $handle
foreach inst [scan_flops] {
  if {[[pin_of $inst SI] getNet] eq "NULL"} {
    flag $stage "scan register [$inst getName] left out of every chain"
  }
}

check_supply_pins $stage
estimate_parasitics -placement
report_stage $stage
set handle [open $report_dir/$stage.rpt a]
puts $handle "\n[exec cat $report_dir/$stage.chains]"
puts $handle "$sync_count synchronizers kept in stage order"
puts $handle "scan_en tree: $buffers buffers in $level levels, fanout at most $scan_enable_fanout, $swept earlier buffers removed"
close $handle

save_stage $stage
finish_checks $stage
