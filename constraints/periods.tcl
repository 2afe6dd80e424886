# Clock periods of the grade being built, in ps, from its design description.
# EAC_DESIGN names that file; without it the 850 MHz grade's design.json is read.
# The description is read by pattern, since not every tool here has a JSON reader.

proc design_period_ps {port} {
  set path design.json
  if {[info exists ::env(EAC_DESIGN)] && $::env(EAC_DESIGN) ne ""} {
    set path $::env(EAC_DESIGN)
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set pattern "\"port\": \"$port\",\\s*\"period_ns\": (\[0-9.\]+)"
  if {![regexp $pattern $text -> period_ns]} {
    error "no period_ns for clock $port in $path"
  }
  return [expr {round($period_ns * 1000.0)}]
}
