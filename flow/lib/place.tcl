proc set_flow_dont_use {} {
  # clock gates stay as the netlist has them, and DFFHQx4 has no scan twin
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}]
}

proc global_step {} {
  global placement_density scan_domains sync_first_patterns scan_max_length scan_enable
  load_stage pdn
  set_flow_dont_use

  # first pass for the scan order
  global_placement -skip_io -density $placement_density
  stitch_scan_chains $scan_domains $sync_first_patterns $scan_max_length
  connect_clock_gate_enables $scan_enable

  constrain_pins
  place_pins_by_placement

  global_placement -timing_driven -density $placement_density
  save_stage gplace
  stage_report gplace
}

proc detail_step {} {
  global max_fanout
  load_stage gplace
  set_flow_dont_use
  estimate_parasitics -placement

  # a fanout bound for the flow alone, which also gives scan_en its tree
  set_max_fanout $max_fanout [current_design]

  buffer_ports
  repair_design
  detailed_placement
  estimate_parasitics -placement
  report_scan_enable_tree

  repair_timing -setup
  detailed_placement
  improve_placement
  optimize_mirroring
  check_placement -verbose

  save_stage place
  stage_report place
}

proc report_scan_enable_tree {} {
  global scan_enable
  set net [port_net $scan_enable]
  set loads 0
  set buffers 0
  set pending [list $net]
  set worst 0
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set fanout 0
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      incr fanout
      set inst [$term getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        incr loads
      }
    }
    set worst [expr {max($worst, $fanout)}]
  }
  puts "scan enable: $loads loads behind $buffers buffers, largest fanout $worst"
}
