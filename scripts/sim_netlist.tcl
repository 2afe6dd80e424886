#!/usr/bin/env tclsh
# Simulation set-up of a layout netlist with the kit's cell models

set options [dict create -netlist "" -models "" -srams "" -out ""]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "sim_netlist: unknown option $key"
    exit 1
  }
  dict set options $key $value
}
dict for {key value} $options {
  if {$value eq ""} {
    puts "sim_netlist: $key is missing"
    exit 1
  }
}

proc slurp {path} {
  if {[catch {open $path r} handle]} {
    puts "sim_netlist: cannot read $path"
    exit 1
  }
  set text [read $handle]
  close $handle
  return $text
}

# Kit models: ports in order, directions and whether a module is a flip-flop
set model_files [lsort [glob -nocomplain [dict get $options -models]/asap7sc7p5t_*.v]]
lappend model_files [file join [dict get $options -models] empty.v]
set ports [dict create]
set directions [dict create]
set flops {}
foreach path $model_files {
  set name ""
  foreach line [split [slurp $path] "\n"] {
    if {[regexp {^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;} $line -> name port_list]} {
      dict set ports $name [lmap port [split $port_list ,] {string trim $port}]
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
      foreach port [split $names ,] {
        dict set directions $name [string trim $port] $direction
      }
    } elseif {[string match *altos_dff* $line]} {
      lappend flops $name
    } elseif {[string match endmodule* $line]} {
      set name ""
    }
  }
}
set flops [lsort -unique $flops]
if {[dict size $ports] == 0} {
  puts "sim_netlist: no cell models in [dict get $options -models]"
  exit 1
}

# Masters of the netlist
set netlist [slurp [dict get $options -netlist]]
set masters [lsort -unique [regexp -all -inline -line {^\s+[A-Za-z]\w*(?=\s+\S+\s*\()} $netlist]]
set masters [lmap master $masters {string trim $master}]
set srams [lmap path [glob -nocomplain [dict get $options -srams]/*.v] {file rootname [file tail $path]}]

proc port_map {ports} {
  return [join [lmap port $ports {format ".%s(%s)" $port $port}] ", "]
}

set wrappers "`timescale 1ps/1ps\n"
append wrappers "// Written by scripts/sim_netlist.tcl from [dict get $options -netlist]\n"
set renamed {}
foreach master $masters {
  if {$master in {module wire input output assign} || $master in $srams} {
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    puts "sim_netlist: no model for $master"
    exit 1
  }
  set model ${base}_ASAP7_75t_R
  if {![dict exists $ports $model]} {
    puts "sim_netlist: no model for $master ($model)"
    exit 1
  }
  set port_list [dict get $ports $model]
  set declarations [lmap port $port_list {format "  %s %s;" [dict get $directions $model $port] $port}]
  if {$model in $flops} {
    # Without their specify blocks the models have no delay, so a flop behind
    # a clock gate or a deeper branch of the tree could take its neighbour's
    # new value at the same edge, by event order alone. Every flop output
    # gets 1 ps to rule that out.
    if {$port_list ne {QN D SE SI CLK} && $port_list ne {QN D CLK}} {
      puts "sim_netlist: unexpected ports of $model: $port_list"
      exit 1
    }
    set connections [lmap port $port_list {expr {$port eq "QN" ? ".QN(q)" : ".$port\($port)"}}]
    append wrappers "module ${master}_delayed ([join $port_list {, }]);\n[join $declarations \n]\n"
    append wrappers "  wire q;\n  $model inner ([join $connections {, }]);\n  assign #1 QN = q;\nendmodule\n"
    lappend renamed $master
  } elseif {$flavor ne "R"} {
    # The kit has RVT models only, so LVT and SLVT cells wrap their RVT twin
    append wrappers "module $master ([join $port_list {, }]);\n[join $declarations \n]\n"
    if {$port_list eq {}} {
      append wrappers "endmodule\n"
    } else {
      append wrappers "  $model inner ([port_map $port_list]);\nendmodule\n"
    }
  }
}

foreach master $renamed {
  regsub -all -line "^(\\s+)${master}(\\s)" $netlist "\\1${master}_delayed\\2" netlist
}

# The testbenches instantiate the netlist's top module by this macro
if {![regexp -line {^module\s+(\w+)} $netlist -> top]} {
  puts "sim_netlist: no module in [dict get $options -netlist]"
  exit 1
}
set netlist "`define EAC_DUT $top\n$netlist"

set out [dict get $options -out]
file mkdir $out
foreach {name text} [list cells.v $wrappers netlist.v $netlist] {
  set handle [open $out/$name w]
  puts -nonewline $handle $text
  close $handle
}
set handle [open $out/models.f w]
foreach path [concat $model_files [list $out/cells.v] [lsort [glob [dict get $options -srams]/*.v]] [list $out/netlist.v]] {
  puts $handle $path
}
close $handle
puts "sim_netlist: [llength $masters] masters, [llength $renamed] flip-flop masters delayed, files in $out/models.f"
