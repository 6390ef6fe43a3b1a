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
  if {[info exists ::spare_module]} {
    place_spare_cells $::spare_module $::spare_masters $::spare_copies
  }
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

proc place_spare_cells {module masters copies} {
  # spares for a later metal change, tied low and kept, at the centre of the module they serve
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match "${module}.*" [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { error "no cell of $module for the spare cells" }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_tie]
  set tie_net [odb::dbNet_create $block spare_tie_low]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} { $term connect $tie_net }
  }
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED

  set index 0
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name for the spare cells" }
      set inst [odb::dbInst_create $block $master spare_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $tie_net }
      }
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr index
    }
  }
  $tie setDoNotTouch 1
  puts "spare cells: $index beside $module at ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}]) um"
}
