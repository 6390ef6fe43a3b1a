proc routing_setup {} {
  global signal_layers clock_layers layer_adjustment
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

proc load_clocked {stage} {
  set ::clock_tree_built 1
  load_stage $stage
  set_propagated_clock [all_clocks]
  set_flow_dont_use
}

# overflow as the router's congestion report counts it, one line a marker
# the router writes no report where nothing overflows, so an old one goes first
proc clear_report {report} {
  file delete -force $report
  return $report
}

proc overflow_count {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

proc groute_step {} {
  global max_fanout
  load_clocked clock
  set_max_fanout $max_fanout [current_design]
  routing_setup
  set dir [stage_dir groute]

  global_route -congestion_report_file [clear_report [file join $dir congestion.rpt]] -allow_congestion -verbose
  set first_overflow [overflow_count [file join $dir congestion.rpt]]

  # repair on routed wires, then route the changes again
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin [hold_margin]
  detailed_placement
  global_route -end_incremental -congestion_report_file [clear_report [file join $dir congestion_repaired.rpt]]
  set overflow [overflow_count [file join $dir congestion_repaired.rpt]]
  check_placement -verbose

  set handle [open [file join $dir overflow.txt] w]
  puts $handle "overflow before repair $first_overflow"
  puts $handle "overflow $overflow"
  close $handle
  puts "global route: $first_overflow overflow markers before repair, $overflow after"

  save_stage groute
  stage_report groute
}

proc route_step {} {
  global platform_dir fill_cells overflow_max
  load_clocked groute
  routing_setup
  set dir [stage_dir route]

  global_route -congestion_report_file [clear_report [file join $dir congestion.rpt]] -allow_congestion
  set overflow [overflow_count [file join $dir congestion.rpt]]
  puts "global route: $overflow overflow markers, at most $overflow_max"
  if {$overflow > $overflow_max} { error "global route left $overflow overflow markers" }

  detailed_route -output_drc [clear_report [file join $dir drc.rpt]] -verbose 1

  # repair on extracted wires, and route what the repair changed
  stage_parasitics route
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin [hold_margin]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [clear_report [file join $dir drc.rpt]] -verbose 1

  # the routes of the repaired nets can take back what the repair gained, so a level
  # that sets repair rounds gets them on its routed wires, where the router has them
  global routed_repair_rounds
  if {[info exists routed_repair_rounds] && [info exists ::env(ROUTED_REPAIR)]} {
    source $::env(ROUTED_REPAIR)
    routed_repair $routed_repair_rounds $dir
  }
  check_antennas -report_file [file join $dir antenna.rpt]

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  set handle [open [file join $dir unrouted.txt] w]
  puts $handle "unrouted nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 99] { puts $handle $name }
  close $handle
  puts "detailed route: [llength $unrouted] unrouted nets"

  filler_placement $fill_cells
  check_placement -verbose

  save_stage route
  save_final
  stage_report route
}

proc save_final {} {
  global level
  set dir [stage_dir final]
  write_db [file join $dir $level.odb]
  write_def [file join $dir $level.def]
  write_verilog [file join $dir $level.v]
}
