source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] input_eco.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]

switch $::env(ROUTE_STEP) {
  global { groute_step }
  detail {
    route_step
    route_eco_step $input_eco_registers $clock_eco_registers
  }
  default { error "ROUTE_STEP is global or detail" }
}
