source [file join [file dirname [info script]] setup.tcl]

switch $::env(PLACE_STEP) {
  global { global_step }
  detail { detail_step }
  default { error "PLACE_STEP is global or detail" }
}
