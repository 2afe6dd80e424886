# SLVT share of the standard cells in the layout

source [file join [file dirname [info script]] layout_common.tcl]
start_check slvt_share
set limit [setting CHECK_SLVT_MAX_PCT]
set block [read_layout]

# Logic cells by threshold voltage
# Decap and fill cells are CORE SPACER in this kit's LEF and taps are CORE
# WELLTAP, so the class alone keeps all three out of the count.
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    fatal "no threshold voltage in the name of [$master getName]"
  }
  dict incr counts $flavor
  incr total
}

foreach flavor {R L SL} {
  report_item cells_$flavor [dict get $counts $flavor] - info
}
report_item cells_total $total - info
set share [expr {100.0 * [dict get $counts SL] / $total}]
judge_max slvt_share_pct [format %.2f $share] $limit
finish_check
