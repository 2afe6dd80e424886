#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform from the installed kit: tclsh flow/platform.tcl OUT_DIR

source [file join [file dirname [info script]] settings.tcl]

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/platform.tcl OUT_DIR"
  exit 2
}
set out_dir [file normalize [lindex $argv 0]]
set kit $::env(FLOW_HOME)/platforms/asap7

proc slurp {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc spit {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc fail {message} {
  puts stderr "platform: $message"
  exit 1
}

proc names_removed {text removed} {
  foreach name $removed {
    if {[regexp "(^|\[^A-Za-z0-9_\])${name}(\[^A-Za-z0-9_\]|$)" $text]} {
      return $name
    }
  }
  return ""
}

file mkdir $out_dir

# Technology LEF
set kit_tech_lef $kit/lef/$kit_tech_lef_name
set lines [split [slurp $kit_tech_lef] "\n"]

# layers after the top routing layer, in stack order
set removed_layers {}
set past_top 0
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    if {$past_top} {
      lappend removed_layers $name
    }
    if {$name eq $top_routing_layer} {
      set past_top 1
    }
  }
}
if {!$past_top} {
  fail "$top_routing_layer not found in $kit_tech_lef"
}

# top-level blocks that name a removed layer go whole
set kept {}
set removed_blocks {}
set block_kind ""
set block_lines {}
foreach line $lines {
  if {$block_kind eq ""} {
    if {[regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+([^\s;]+)[^;]*$} $line -> kind name]} {
      set block_kind $kind
      set block_name $name
      set block_lines [list $line]
      continue
    }
    lappend kept $line
    continue
  }
  lappend block_lines $line
  if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
    set uses ""
    if {$block_kind eq "LAYER" && $block_name in $removed_layers} {
      set uses $block_name
    } else {
      foreach inner $block_lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed_layers} {
          set uses $layer
          break
        }
      }
    }
    if {$uses ne ""} {
      lappend removed_blocks "$block_kind $block_name"
    } else {
      lappend kept {*}$block_lines
    }
    set block_kind ""
  }
}
if {$block_kind ne ""} {
  fail "unterminated $block_kind $block_name in $kit_tech_lef"
}

# nothing left may name a removed layer, comments aside
set line_number 0
foreach line $kept {
  incr line_number
  set code [lindex [split $line "#"] 0]
  set name [names_removed $code $removed_layers]
  if {$name ne ""} {
    fail "derived technology LEF line $line_number still names $name: [string trim $line]"
  }
}
set tech_lef $out_dir/$derived_tech_lef_name
spit $tech_lef "# Derived from $kit_tech_lef by flow/platform.tcl, layers above $top_routing_layer removed\n[join $kept \n]"

# RC set-up
set rc_kept {}
set rc_removed {}
foreach line [split [slurp $kit/setRC.tcl] "\n"] {
  if {[regexp {\-(layer|via)\s+(\S+)} $line -> kind name] && $name in $removed_layers} {
    lappend rc_removed "$kind $name"
    continue
  }
  lappend rc_kept $line
}
spit $out_dir/setRC.tcl "# Derived from $kit/setRC.tcl by flow/platform.tcl\n[join $rc_kept \n]"

# Routing tracks
set tracks_kept {}
set tracks_removed {}
foreach line [split [slurp $kit/openRoad/make_tracks.tcl] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
    lappend tracks_removed $layer
    continue
  }
  lappend tracks_kept $line
}
spit $out_dir/make_tracks.tcl "# Derived from $kit/openRoad/make_tracks.tcl by flow/platform.tcl\n[join $tracks_kept \n]"

# KLayout technology and layer properties
set lyt [slurp $kit/KLayout/asap7.lyt]
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> map_text]} {
  fail "no LEF/DEF layer map in $kit/KLayout/asap7.lyt"
}
set map_kept {}
set gds_removed {}
foreach entry [regexp -all -inline {'[^']*'} $map_text] {
  regexp {'([A-Za-z0-9_]+)[^:]*:\s*(\d+)/(\d+)'} $entry -> name gds_layer gds_type
  if {$name in $removed_layers} {
    lappend gds_removed $gds_layer
    continue
  }
  lappend map_kept $entry
}
set gds_removed [lsort -unique -integer $gds_removed]
set lyt [string map [list $map_text [join $map_kept {;}]] $lyt]

set lyt_kept {}
set lyt_removed 0
foreach line [split $lyt "\n"] {
  if {[regexp {<(connection|symbols)>(.*)</} $line -> tag body] && [names_removed $body $removed_layers] ne ""} {
    incr lyt_removed
    continue
  }
  lappend lyt_kept $line
}
set lyt [join $lyt_kept "\n"]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out_dir</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$tech_lef</lef-files>" lyt
spit $out_dir/asap7.lyt $lyt

# layer properties: drop the removed layers' GDS numbers
set lyp [slurp $kit/KLayout/asap7.lyp]
set lyp_kept {}
set lyp_removed 0
set start 0
while {[regexp -start $start -indices {<properties>.*?</properties>\n?} $lyp span]} {
  lassign $span from to
  lappend lyp_kept [string range $lyp $start [expr {$from - 1}]]
  set entry [string range $lyp $from $to]
  if {[regexp {<source>(\d+)/} $entry -> gds_layer] && $gds_layer in $gds_removed} {
    incr lyp_removed
  } else {
    lappend lyp_kept $entry
  }
  set start [expr {$to + 1}]
}
lappend lyp_kept [string range $lyp $start end]
spit $out_dir/asap7.lyp [join $lyp_kept ""]

# links to the kit's other views
proc link_views {dir files} {
  file delete -force $dir
  file mkdir $dir
  foreach path $files {
    if {![file exists $path]} {
      fail "missing kit view $path"
    }
    file link -symbolic $dir/[file tail $path] $path
  }
}

set cell_lefs {}
set cell_gds {}
set cell_libs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend cell_gds $kit/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  foreach corner $liberty_corners {
    foreach {group release} $liberty_releases {
      lappend cell_libs $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
}
set macro_lefs {}
set macro_libs {}
foreach master $sram_masters {
  lappend macro_lefs $kit/lef/$master.lef
  lappend macro_libs $kit/lib/NLDM/$master.lib
}
link_views $out_dir/lef [concat $cell_lefs $macro_lefs]
link_views $out_dir/lib [concat $cell_libs $macro_libs]
link_views $out_dir/gds $cell_gds

# summary
puts "platform: $out_dir"
puts "  layers removed:          [join $removed_layers {, }]"
puts "  statements removed:      [join $removed_blocks {, }]"
puts "  RC lines removed:        [join $rc_removed {, }]"
puts "  tracks removed:          [join $tracks_removed {, }]"
puts "  GDS layers unmapped:     [join $gds_removed {, }] ([expr {[llength [regexp -all -inline {'[^']*'} $map_text]] - [llength $map_kept]}] map entries, $lyt_removed connectivity lines, $lyp_removed display layers)"
puts "  linked: [llength $cell_lefs] cell LEFs, [llength $macro_lefs] SRAM LEFs, [llength $cell_libs] cell Liberty files, [llength $macro_libs] SRAM Liberty files, [llength $cell_gds] cell GDS"
