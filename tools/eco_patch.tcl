# Synthesis of an ECO patch onto the spare cells' masters, run from tools.mk

set settings {out {} patch {} top {} libs {} sdc {} cells spares settings flow/settings.tcl}
foreach word $argv {
  set split [string first = $word]
  if {$split < 1} {
    error "eco_patch.tcl: '$word' is not KEY=VALUE"
  }
  set key [string range $word 0 $split-1]
  if {![dict exists $settings $key]} {
    error "eco_patch.tcl: unknown setting '$key'"
  }
  dict set settings $key [string range $word $split+1 end]
}
dict for {key value} $settings {
  set $key $value
}
foreach required {out patch top libs} {
  if {[set $required] eq ""} {
    error "eco_patch.tcl: $required is empty"
  }
}

# Spare masters from the layout settings. The patch's flops become the
# spare scan flops, so they map to the plain flop of the same family.
namespace eval layout {
  proc setting_from_env {name default} {
    return $default
  }
  source $::settings
}
set masters {}
foreach {kind master count} $layout::spare_group {
  if {$kind eq "flop"} {
    regsub {^SDFH} $master DFFHQN master
  }
  lappend masters $master
}

foreach lib $libs {
  read_liberty $lib
}
# With cells=all the patch may use any cell that the layout flow uses,
# for an ECO that places new cells
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$cells eq "all"} {
    foreach pattern $layout::dont_use_cells {
      if {[string match $pattern $name] && ![string match DFFHQN* $name]} {
        lappend barred $cell
        break
      }
    }
  } elseif {[lsearch -exact $masters $name] < 0} {
    lappend barred $cell
  }
}
set_dont_use $barred

read_rtl -top $top $patch
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$sdc ne ""} {
  read_sdc $sdc
}
synthesize
write_verilog -flat $out
report_cell_usage -flat
