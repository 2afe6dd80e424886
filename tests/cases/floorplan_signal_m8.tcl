# Bad input for the floorplan check: layout settings that let signals reach M8
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set signal_layers M2-M8
