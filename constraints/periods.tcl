# Clock periods and hierarchy of the product being built, from its design
# description. EAC_DESIGN names that file; without it the 850 MHz grade's
# design.json is read. The description is read by pattern, since not every
# tool here has a JSON reader.

proc design_text {} {
  set path design.json
  if {[info exists ::env(EAC_DESIGN)] && $::env(EAC_DESIGN) ne ""} {
    set path $::env(EAC_DESIGN)
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc design_period_ps {port} {
  set text [design_text]
  set pattern "\"port\": \"$port\",\\s*\"period_ns\": (\[0-9.\]+)"
  if {![regexp $pattern $text -> period_ns]} {
    error "no period_ns for clock $port in the design description"
  }
  return [expr {round($period_ns * 1000.0)}]
}

# Prefix of churn_eac's instances in the flat netlist. churn_eac_512 holds
# churn_eac as u_eac.
proc design_prefix {} {
  if {![regexp {"top": "([A-Za-z0-9_]+)"} [design_text] -> top]} {
    error "no top in the design description"
  }
  return [expr {$top eq "churn_eac" ? "" : "u_eac."}]
}
