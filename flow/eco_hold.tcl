# Hold of a metal-only ECO at the fast corner. Each rewired endpoint that
# misses hold takes a free spare delay cell within reach, written as more
# connections for the ECO's steps to apply; no cell is added and no fill
# changes. The stage fails where no spare delay cell lies within reach.
source [file join [file dirname [info script]] common.tcl]
set stage eco_hold
file delete -force $report_dir/$stage.checks $report_dir/$stage.rpt

set input_def [setting_from_env FLOW_ECO_ROUTE_IN $flow_dir/eco_spliced.def]
set endpoints_file [setting_from_env FLOW_ECO_ENDPOINTS $flow_dir/eco_endpoints.txt]
set out_file [setting_from_env FLOW_ECO_HOLD_LIST $flow_dir/eco_hold.connections.tcl]
set margin [setting_from_env FLOW_ECO_HOLD_MARGIN 0]
set reach [setting_from_env FLOW_ECO_HOLD_REACH 25]
set delay_master HB1xp67_ASAP7_75t_R
foreach path [list $input_def $endpoints_file] {
  if {![file exists $path]} {
    puts stderr "eco_hold: no $path"
    exit 1
  }
}

define_corners {*}[dict keys $analysis_corners]
dict for {name liberty_corner} $analysis_corners {
  foreach path [corner_libraries $liberty_corner] {
    read_liberty -corner $name $path
  }
}
read_technology
read_def $input_def
set ::clock_tree_built 1
set_timing_setup
set_layers
extract_for_timing $stage
set block [ord::get_db_block]
set micron [$block getDefUnits]

# Free spare delay cells: output open, input still on the group's tie net
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [[$inst getMaster] getName] ne $delay_master} {
    continue
  }
  set output [$inst findITerm Y]
  set input [[$inst findITerm A] getNet]
  if {[$output getNet] eq "NULL" && $input ne "NULL" && [string match *_tielo_net [$input getName]]} {
    lappend free $inst
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set handle [open $out_file w]
puts $handle "# Hold repair of the ECO at FF with spare delay cells, written by flow/eco_hold.tcl"
set repaired 0
set missing 0
set worst 1e9
set serial 0
foreach line [split [string trim [exec cat $endpoints_file]] \n] {
  lassign $line inst_name pin
  set name "[string map {\\ {}} $inst_name]/$pin"
  set sta_pin [get_pins -quiet $name]
  if {$sta_pin eq {}} {
    puts stderr "eco_hold: no pin $name"
    exit 1
  }
  set paths [find_timing_paths -to $sta_pin -path_delay min -corner ff -group_path_count 1]
  if {$paths eq {}} {
    puts stderr "eco_hold: $name is not timed at FF"
    exit 1
  }
  # One path for each path group; the worst counts
  set slack 1e9
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  set worst [expr {min($worst, $slack)}]
  if {$slack >= $margin} {
    continue
  }

  # The nearest free delay cell within reach of the pin
  set iterm [sta::sta_to_db_pin $sta_pin]
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_gap 0
  foreach spare $free {
    lassign [centre [$spare getBBox]] sx sy
    set gap [expr {double(abs($sx - $x) + abs($sy - $y)) / $micron}]
    if {$gap <= $reach && ($best eq "" || $gap < $best_gap)} {
      set best $spare
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    flag $stage "$name misses hold at FF by [format %.1f [expr {$margin - $slack}]] ps and no free spare $delay_master lies within $reach um"
    incr missing
    continue
  }
  set free [lsearch -all -inline -not -exact $free $best]
  # The ECO's own nets (eco_*) are applied and routed again whole; a base
  # net would need its stub trimmed and a tap, which this stage does not do
  set net [$iterm getNet]
  if {![string match eco_* [$net getName]]} {
    flag $stage "$name lies on [$net getName], a net of the base, which hold repair does not rewire"
    incr missing
    continue
  }
  incr serial
  puts $handle "eco_gate [$best getName] $delay_master {A [$net getName] Y eco_hold_net_$serial}"
  puts $handle "eco_repin [list $inst_name] $pin eco_hold_net_$serial"
  puts "eco_hold: [$best getName] before $name, slack [format %.1f $slack] ps, [format %.1f $best_gap] um away"
  incr repaired
}
close $handle

set report [open $report_dir/$stage.rpt w]
puts $report "hold_worst_eco_ff_ps [format %.1f $worst]"
puts $report "hold_spare_delays_taken $repaired"
puts $report "hold_unrepaired $missing"
close $report
puts "eco_hold: worst hold at FF on the ECO's endpoints [format %.1f $worst] ps, $repaired spare delay cells taken, $missing not repaired"
if {$missing > 0} {
  exit 1
}
finish_checks $stage
