set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]

proc stage_dir {stage} {
  global build_root level
  set dir [file join $build_root $level $stage]
  file mkdir $dir
  return $dir
}

proc require_file {path} {
  if {![file exists $path]} { error "missing input: $path" }
  return $path
}

proc read_libraries {{corners {slow fast}}} {
  global macro_lefs macro_libs
  read_kit_lefs $macro_lefs
  read_corners $macro_libs $corners
}

proc read_constraints {} {
  global sdc_file scan_enable
  read_sdc [require_file $sdc_file]
  # The functional SDC holds the scan enable low. The flow frees it, so that its
  # buffer tree is repaired for slew and the shift paths for hold.
  if {[info exists scan_enable] && ![info exists ::keep_case_analysis]} {
    unset_case_analysis [get_ports $scan_enable]
  }
  set_kit_rc
  set clocked [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {!$clocked && [llength [info procs ideal_clock_adjust]]} { ideal_clock_adjust }
}

proc load_netlist {} {
  global level
  read_libraries
  read_verilog [require_file [file join [stage_dir synth] synth.v]]
  link_design $level
  read_constraints
}

proc load_stage {stage {corners {slow fast}}} {
  global level
  read_libraries $corners
  read_db [require_file [file join [stage_dir $stage] $level.odb]]
  read_constraints
}

# cells made by odb scripts come without supply pins joined
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {stage} {
  global level
  connect_supplies
  set dir [stage_dir $stage]
  write_db [file join $dir $level.odb]
  write_def [file join $dir $level.def]
  write_verilog [file join $dir $level.v]
}

# routed stages are extracted, the others estimated
proc stage_parasitics {stage} {
  global platform_dir level
  if {$stage in {route final}} {
    # the timer sees extracted wires only once they come back through SPEF
    set spef [file join [stage_dir $stage] $level.spef]
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
  } elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# slack that a level's repairs aim for, in ps
proc hold_margin {} {
  expr {[info exists ::hold_margin] ? $::hold_margin : 0.0}
}

proc setup_margin {} {
  expr {[info exists ::setup_margin] ? $::setup_margin : 0.0}
}
