source [file join [file dirname [info script]] setup.tcl]

switch $::env(ROUTE_STEP) {
  global { groute_step }
  detail { route_step }
  default { error "ROUTE_STEP is global or detail" }
}
