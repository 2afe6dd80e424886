# Utilization of the placed core, beside the plan's starting figure

source [file join [file dirname [info script]] layout_common.tcl]
start_check utilization
set plan [setting CHECK_PLAN_UTILIZATION_PCT]
set block [read_layout]

proc square_microns {block width height} {
  return [expr {[microns $block $width] * [microns $block $height]}]
}

# Areas by kind of instance
set areas [dict create logic 0.0 tap 0.0 spacer 0.0 macro 0.0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  switch -glob -- [$master getType] {
    BLOCK* { set kind macro }
    CORE_WELLTAP { set kind tap }
    CORE_SPACER { set kind spacer }
    CORE* { set kind logic }
    default { fatal "instance [$inst getName] of [$master getName] is of class [$master getType]" }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [square_microns $block [$master getWidth] [$master getHeight]]}]
}
if {$unplaced > 0} {
  fatal "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set core_area [square_microns $block [$core dx] [$core dy]]
if {$core_area <= 0 || [dict get $areas macro] == 0} {
  fatal "no core area or no SRAM in the layout"
}
report_item core_area_um2 [format %.1f $core_area] - info
report_item cell_area_um2 [format %.1f [dict get $areas logic]] - info
report_item tap_area_um2 [format %.1f [dict get $areas tap]] - info
report_item macro_area_um2 [format %.1f [dict get $areas macro]] - info
set used [expr {[dict get $areas logic] + [dict get $areas macro]}]
report_item utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]] plan=$plan info
report_item utilization_with_taps_pct \
  [format %.2f [expr {100.0 * ($used + [dict get $areas tap]) / $core_area}]] - info
finish_check
