set mode $::env(MODE)
set corner $::env(CORNER)
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow lib kit.tcl]

set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : [file join $build_root flat ${mode}_$corner]}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
file mkdir $out_dir

proc require_file {path} {
  if {![file exists $path]} { error "missing input: $path" }
  return $path
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
set skew_limit 120.0
set started [clock milliseconds]

# libraries of one corner
# with several corners loaded the latencies of propagated clocks mix corners
read_kit_lefs [lmap master $macro_masters { kit_macro_lef $master }]
define_corners $corner
foreach file [kit_liberty [dict get $corner_process $corner]] { read_liberty -corner $corner $file }
foreach master $macro_masters { read_liberty -corner $corner [kit_macro_lib $master] }

# cells without timing must be physical only
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]]} continue
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { error "[$master getName] has signal pins and no Liberty cell" }
    }
  }
}

# both levels, the slice netlist as the module of every slice instance
read_verilog [require_file [file join $build_root nst_slice final nst_slice.v]]
read_verilog [require_file [file join $build_root nst_top final nst_top.v]]
link_design -hier nst_top
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} { error "$slice is not linked to the slice netlist" }
}

# parasitics of each level, the slice's once per instance
read_spef [require_file [file join $build_root nst_top route nst_top.spef]]
foreach slice $slices {
  read_spef -path $slice [require_file [file join $build_root nst_slice route nst_slice.spef]]
}

# the extractor writes no net for an output that drives nothing, so only such drivers may lack parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "the parasitic annotation report could not be read"
}
if {$partial} { error "$partial drivers have parasitics only in part" }
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} continue
  with_output_to_variable text { report_net $net }
  if {![regexp {Number of loads: (\d+)} $text -> loads]} { error "the net report of $name could not be read" }
  if {$loads} { error "$name drives $loads loads and has no parasitics" }
}
if {$listed != $unannotated} { error "$unannotated drivers without parasitics reported, $listed listed" }

# constraints
# the SDC's port budgets follow the mean arrival over the routed trees, so parasitics are read first
set sdc_file [require_file [file join constraints nst_top_$mode.sdc]]
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock {clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} { error "$sdc_file defines no clock $clock" }
}
set_propagated_clock [all_clocks]

# flat addition to the SDC
# the top's SDC doubles the derate of its own memories only, so the slices' register files get it here
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

if {[info exists ::env(MUTATION)]} {
  puts "mutation: $::env(MUTATION)"
  source [require_file $::env(MUTATION)]
}

# slack
proc endpoint_paths {delay count {extra {}}} {
  find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$extra
}

proc slack_figures {delay} {
  set first [endpoint_paths $delay 1]
  if {![llength $first]} { error "no $delay path was found" }
  set worst [get_property [lindex $first 0] slack]
  set total 0.0
  set failing 0
  foreach path [endpoint_paths $delay 1000000 {-slack_max 0}] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  list $worst $total $failing
}

proc path_lines {delay count} {
  set lines {}
  foreach path [lrange [endpoint_paths $delay $count] 0 [expr {$count - 1}]] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    lappend lines [format "%.1f ps from %s to %s" [get_property $path slack] $from $to]
  }
  return $lines
}

lassign [slack_figures max] setup_wns setup_tns setup_failing
lassign [slack_figures min] hold_wns hold_tns hold_failing
set setup_paths [path_lines max 5]
set hold_paths [path_lines min 5]

# a fall of rst_n, through the clear arcs of the reset synchronizer and pipeline, to the registers behind the port handshakes
# the SDC bounds every path from rst_n by one clk period, so a positive slack means the fall acts at the second clk edge at most
set reset_lines {}
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  foreach port [get_ports {trv*_req_ready trv*_rsp_valid l1_req_valid l1_fill_ready}] {
    foreach register [get_fanin -to $port -startpoints_only -only_cells] {
      set reach [find_timing_paths -from [get_ports rst_n] -to $register -path_delay max -group_path_count 1]
      if {![llength $reach]} { error "no path from rst_n reaches [get_full_name $register]" }
      lappend reset_lines [format "rst_n fall to %s: slack %.1f ps at %s" [get_full_name $port] \
                             [get_property [lindex $reach 0] slack] [get_full_name $register]]
    }
  }
  set sta_preset_clear_arcs_enabled 0
}

# clock sinks
# every register and memory clock pin of both levels, taken at the late arrival as the route stage takes it
proc sink_level {pin} {
  global slices
  set name [get_full_name $pin]
  foreach slice $slices {
    if {[string match $slice/* $name]} { return $slice }
  }
  return nst_top
}

proc sink_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
  return $arrival
}

# the timer counts one clock pin of a memory as its register, so the memories' pins are taken by the clocks they carry
proc clock_sinks {clock} {
  set groups [dict create]
  set memories [get_cells -hier -filter "ref_name =~ fake*"]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend groups [list [sink_level $pin] registers] [sink_arrival $pin]
  }
  foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    dict lappend groups [list [sink_level $pin] memories] [sink_arrival $pin]
  }
  if {![dict size $groups]} { error "$clock reaches no register" }
  return $groups
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

proc sink_lines {clock groups} {
  set lines {}
  set all {}
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    lappend all {*}$values
    lassign [spread $values] low high mean skew
    lappend lines [format "%s %s %s: %d pins, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                     $clock {*}$key [llength $values] $low $high $mean $skew]
  }
  lassign [spread $all] low high mean skew
  lappend lines [format "%s all sinks: %d pins, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                   $clock [llength $all] $low $high $mean $skew]
  list $lines $skew
}

set core_groups [clock_sinks clk]
set registers [lmap slice $slices { llength [dict get $core_groups [list $slice registers]] }]
if {[llength [lsort -unique $registers]] != 1} { error "the slices have unequal clk register counts: $registers" }
lassign [sink_lines clk $core_groups] core_lines core_skew
lassign [sink_lines ring_clk [clock_sinks ring_clk]] ring_lines ring_skew
set reference_lines {}
foreach clock {clk ring_clk} {
  lassign [at_mean_arrival $clock] -> -> -> reference
  lappend reference_lines [format "%s port reference: %s at %.1f to %.1f ps" $clock [get_full_name $reference] \
                             [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}

# verdict
# a pending key without a colon waives the item it names, or every item that begins with it and an underscore
set waivers {}
set handle [open [require_file $pending_file]]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)} $line -> key] || [string index $key 0] eq "#" || [string first : $key] >= 0} continue
  lappend waivers $key
}
close $handle

proc waived {item} {
  global waivers
  foreach key $waivers {
    if {[string match $key $item] || [string match ${key}_* $item]} { return 1 }
  }
  return 0
}

set verdicts {}
set failures 0
foreach {item ok detail} [list \
    flat_setup_${mode}_$corner [expr {$setup_wns >= 0}] [format "wns %.1f ps, %d failing" $setup_wns $setup_failing] \
    flat_hold_${mode}_$corner [expr {$hold_wns >= 0}] [format "wns %.1f ps, %d failing" $hold_wns $hold_failing] \
    flat_skew_${mode}_$corner [expr {$core_skew <= $skew_limit}] [format "clk skew %.1f ps, at most %.0f ps" $core_skew $skew_limit]] {
  if {$ok} {
    lappend verdicts "pass $item: $detail"
  } elseif {[waived $item]} {
    lappend verdicts "open $item: $detail, listed as pending"
  } else {
    lappend verdicts "FAIL $item: $detail"
    incr failures
  }
}

# reports
set summary [list \
  "flat nst_top mode $mode corner $corner ([dict get $corner_process $corner])" \
  [format "setup: wns %.1f ps tns %.1f ps failing %d" $setup_wns $setup_tns $setup_failing] \
  [format "hold: wns %.1f ps tns %.1f ps failing %d" $hold_wns $hold_tns $hold_failing]]
foreach line $setup_paths { lappend summary "setup path: $line" }
foreach line $hold_paths { lappend summary "hold path: $line" }
lappend summary {*}$core_lines {*}$ring_lines {*}$reference_lines {*}$reset_lines
lappend summary "parasitics: $unannotated drivers without parasitics, none of them with loads"
if {[info exists ::env(MUTATION)]} { lappend summary "mutation: $::env(MUTATION)" }
lappend summary {*}$verdicts
lappend summary [format "run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

set handle [open [file join $out_dir summary.txt] w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded > [file join $out_dir hold.rpt]
with_output_to_variable latency { report_clock_latency }
with_output_to_variable setup_skew { report_clock_skew -setup }
with_output_to_variable hold_skew { report_clock_skew -hold }
set handle [open [file join $out_dir clock.rpt] w]
puts $handle [join [list {*}$core_lines {*}$ring_lines "" $latency $setup_skew $hold_skew] \n]
close $handle

exit [expr {$failures ? 1 : 0}]
