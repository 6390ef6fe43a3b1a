proc clock_step {} {
  global sdc_file clock_root clock_buffers clone_gate_min_sinks clone_gate_cluster max_fanout clock_tree_options
  load_stage place
  set_flow_dont_use
  set_max_fanout $max_fanout [current_design]
  if {[llength [info procs ideal_clock_pins]]} { unset_clock_latency [ideal_clock_pins] }

  # gate copies
  if {$clone_gate_min_sinks > 0 && [clone_clock_gates $clone_gate_min_sinks $clone_gate_cluster]} {
    connect_supplies
    detailed_placement
  }

  # tree
  # the kit prices clock wires at 51 ohm/um, so the tree is priced on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  if {![info exists clock_tree_options]} { set clock_tree_options {} }
  clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable {*}$clock_tree_options
  set_propagated_clock [all_clocks]
  repair_clock_nets

  # port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # both corners are loaded, so hold is repaired at each
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin [hold_margin]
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

# k-means by Manhattan distance, from seeds spread over the sorted points
proc cluster_points {points count} {
  set sorted [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {($index * [llength $sorted]) / $count}]] 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {![llength $group]} continue
      set sum_x 0
      set sum_y 0
      foreach point $group { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set count [llength $centres]
  }
  return $members
}

# a gate whose registers spread over the column sits far up the tree, and the
# paths into its enable lose that much, so each cluster of its registers gets
# its own copy of the gate
proc clone_clock_gates {min_sinks cluster_size} {
  set block [ord::get_db_block]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set points {}
    foreach term [$gated getITerms] {
      if {![$term isInputSignal]} continue
      lassign [inst_center [$term getInst]] x y
      lappend points [list $x $y $term]
    }
    if {[llength $points] < $min_sinks} continue
    set groups [cluster_points $points [expr {int(ceil(double([llength $points]) / $cluster_size))}]]
    incr gates
    set master [$inst getMaster]
    set name [$inst getName]
    set index 0
    foreach group $groups {
      if {![llength $group]} continue
      set sum_x 0
      set sum_y 0
      foreach point $group { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master ${name}_copy$index]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} { [$gate findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block ${name}_copy${index}_gclk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach point $group {
          set term [lindex $point 2]
          $term disconnect
          $term connect $net
        }
        incr clones
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: $gates gates with $min_sinks or more registers, $clones copies added"
  return $clones
}
