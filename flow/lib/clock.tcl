proc clock_step {} {
  global sdc_file clock_root clock_buffers
  load_stage place
  set_flow_dont_use

  # tree
  # the kit prices clock wires at 51 ohm/um, so the tree is priced on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable
  set_propagated_clock [all_clocks]
  repair_clock_nets

  # port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  repair_timing -setup
  repair_timing -hold
  detailed_placement
  check_placement -verbose

  save_stage clock
  stage_report clock
}

proc eco_step {edits} {
  load_stage clock
  set_flow_dont_use
  set_propagated_clock [all_clocks]
  source $edits
  estimate_parasitics -placement
  detailed_placement
  check_placement -verbose
  save_stage eco
  stage_report eco
}
