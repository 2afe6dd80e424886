#!/usr/bin/env tclsh
# Manifest of the hand-off folder: tclsh flow/handoff_manifest.tcl OUT.csv DATABASE TOP FILE...

if {[llength $argv] < 4} {
  puts stderr "usage: tclsh flow/handoff_manifest.tcl OUT.csv DATABASE TOP FILE..."
  exit 2
}
set files [lassign $argv out_file database top]
if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $top]} {
  puts stderr "handoff_manifest: $top is no module name"
  exit 2
}
set handoff_dir [file dirname $out_file]

proc fail {message} {
  puts stderr "handoff_manifest: $message"
  exit 1
}

# Commit, marked when tracked or new files differ from it. The status runs
# without optional locks, so that it never rewrites the index.
if {[catch {exec git rev-parse HEAD} commit]} {
  fail "no commit: $commit"
}
if {[catch {exec git --no-optional-locks status --porcelain} status]} {
  fail "no status: $status"
}
if {[string trim $status] ne ""} {
  append commit -dirty
}

# View, corner, mode, stage and script of each file, by its name. Every view
# but the set-up script is named after the top module, so the patterns match
# what follows that name.
proc describe {name top} {
  set corner_names {ss SS tt TT ff FF}
  set suffix "/$name"
  if {[string first $top $name] == 0} {
    set suffix [string range $name [string length $top] end]
  }
  switch -regexp -matchvar match -- $suffix {
    {^\.gds$} {
      return {GDS - - gds flow/gds_merge.py}
    }
    {^_lvs\.v$} {
      return {"netlist for LVS with every cell and the supplies" - - handoff_netlist flow/handoff_netlist.tcl}
    }
    {^_sim\.v$} {
      return {"netlist for simulation without fill, decap or taps" - - handoff_netlist flow/handoff_netlist.tcl}
    }
    {^\.lef$} {
      return {"LEF abstract" - - abstract flow/abstract.tcl}
    }
    {^_(ss|tt|ff)\.lib$} {
      set corner [dict get $corner_names [lindex $match 1]]
      return [list "Liberty timing model" $corner func views_[lindex $match 1] flow/views.tcl]
    }
    {^_(ss|tt|ff)\.spef$} {
      set corner [dict get $corner_names [lindex $match 1]]
      return [list SPEF $corner - views_[lindex $match 1] flow/views.tcl]
    }
    {^_(func|shift)_(ss|tt|ff)\.sdc$} {
      lassign $match whole mode corner_name
      set corner [dict get $corner_names $corner_name]
      return [list SDC $corner $mode sdc_${mode}_$corner_name flow/handoff_sdc.tcl]
    }
    {^/platform/platform\.tcl$} {
      return {"technology set-up script" - - copy flow/platform.tcl}
    }
    {^/platform/settings\.tcl$} {
      return {"settings that the set-up script sources" - - copy flow/settings.tcl}
    }
  }
  return {}
}

proc csv_field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

# The layout is named with its time, since the commit is the checkout's at
# hand-off and the database may be older
if {![file isfile $database]} {
  fail "no database $database"
}
set layout "$database of [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

set rows {}
set listed {}
foreach path $files {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set name [string range $path [string length $handoff_dir/] end]
  set fields [describe $name $top]
  if {$fields eq ""} {
    fail "$path is no known view"
  }
  lassign $fields view corner mode stage script
  set source [expr {$stage eq "copy" ? $script : $layout}]
  set sha [lindex [exec sha256sum $path] 0]
  lappend rows [list $name $view $corner $mode $stage $script $source [file size $path] $sha $commit]
  dict set listed $name 1
}

# Every file in the folder is listed, so that nothing stale is handed off
foreach path [split [exec find $handoff_dir -type f] "\n"] {
  set name [string range $path [string length $handoff_dir/] end]
  if {$path ne $out_file && ![dict exists $listed $name]} {
    fail "$path lies in the hand-off folder but is no view of this build"
  }
}

set handle [open $out_file.tmp w]
puts $handle "file,view,corner,mode,stage,script,source,bytes,sha256,commit"
foreach row [lsort -index 0 $rows] {
  puts $handle [join [lmap field $row {csv_field $field}] ,]
}
close $handle
file rename -force $out_file.tmp $out_file
puts "handoff_manifest: [llength $rows] files at $commit in $out_file"
