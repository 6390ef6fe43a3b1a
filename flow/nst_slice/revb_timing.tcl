source [file join [file dirname [info script]] setup.tcl]

# setup and hold of one routed layout in the mode of SDC_FILE, at both corners
set ::clock_tree_built 1
set keep_case_analysis 1
read_libraries
read_db [require_file $::env(TIMING_ODB)]
read_constraints
set_propagated_clock [all_clocks]
read_spef [require_file $::env(TIMING_SPEF)]

set mode [regsub {^.*_([a-z]+)\.sdc$} $sdc_file {\1}]
set handle [open $::env(TIMING_OUT) w]
foreach {delay scene label} {max slow "setup slow" min fast "hold fast" max fast "setup fast" min slow "hold slow"} {
  lassign [slack_summary $delay $scene] wns tns failing
  puts $handle [format "%s %s %s: wns %.1f ps tns %.1f ps failing %d" $::env(TIMING_NAME) $mode $label $wns $tns $failing]
}
close $handle
