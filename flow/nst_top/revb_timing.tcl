source [file join [file dirname [info script]] setup.tcl]

# setup and hold of the routed top, with the slice views under BUILD_DIR, in the mode of SDC_FILE
set ::clock_tree_built 1
set keep_case_analysis 1
read_libraries
read_db [require_file $::env(TIMING_ODB)]
read_constraints
set_propagated_clock [all_clocks]
read_spef [require_file $::env(TIMING_SPEF)]

set mode [regsub {^.*_([a-z]+)\.sdc$} $sdc_file {\1}]
set name $::env(TIMING_NAME)
set handle [open $::env(TIMING_OUT) w]
foreach {delay scene label} {max slow "setup slow" min fast "hold fast" max fast "setup fast" min slow "hold slow"} {
  lassign [slack_summary $delay $scene] wns tns failing
  puts $handle [format "%s %s %s: wns %.1f ps tns %.1f ps failing %d" $name $mode $label $wns $tns $failing]
}

# the slices' stall outputs, which the intake registers
set stall_pins [get_pins u_slice*/req_stall]
if {[llength $stall_pins] != 4} { error "found [llength $stall_pins] of the four slice stall pins" }
foreach {delay scene label} {max slow "stall setup slow" min fast "stall hold fast"} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -through $stall_pins -sort_by_slack]
  if {![llength $paths]} {
    puts $handle "$name $mode $label: no path"
    continue
  }
  set path [lindex $paths 0]
  puts $handle [format "%s %s %s: wns %.1f ps to %s" $name $mode $label [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
}
close $handle

set report [file rootname $::env(TIMING_OUT)]
report_checks -path_delay max -scenes slow -through $stall_pins -format full_clock_expanded > ${report}_stall_slow.rpt
report_checks -path_delay min -scenes fast -through $stall_pins > ${report}_stall_hold_fast.rpt
