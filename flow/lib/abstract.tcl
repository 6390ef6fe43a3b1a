# one corner a session, since with several loaded every view takes the slow
# clock-to-output, and no set_driving_cell, which the model counts into every arc
proc write_views {stage corner} {
  global level sdc_file corner_process
  set dir [stage_dir abstract]
  set view_sdc [file join $dir view.sdc]
  set source [open [require_file $sdc_file]]
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} { puts $target $line }
  }
  close $source
  close $target
  set sdc_file $view_sdc

  load_stage $stage [list $corner]
  estimate_parasitics -placement
  set process [dict get $corner_process $corner]
  write_timing_model -library_name ${level}_$process -corner $corner [file join $dir ${level}_$process.lib]
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $dir $level.lef]
  }
}
