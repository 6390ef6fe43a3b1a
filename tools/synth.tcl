# gatesyn tools/synth.tcl TOP OUT SDC FILE_LIST [-vt TAG]... [-parameter NAME=VALUE]... [-blackbox MODULE]... [-liberty FILE]...
lassign $argv top out sdc file_list
set options [dict create -vt {} -parameter {} -blackbox {} -liberty {}]
foreach {flag value} [lrange $argv 4 end] {
    if {![dict exists $options $flag]} { error "synth.tcl: unknown option $flag" }
    dict lappend options $flag $value
}
set vts [dict get $options -vt]
if {![llength $vts]} { set vts {R L SL} }
file mkdir $out

set_thread_count 8

# libraries
# RVT comes first, since the first library sets the units and the clock gate is the RVT one
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $vts {
    set flavour [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
foreach library [dict get $options -liberty] {
    read_liberty $library
}
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}

# cells
# the platform's own bars, and the flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers and hierarchy
# every register stays under its own name and polarity, so that scan, sign-off and the equivalence check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 65536
set_keep_hierarchy -all -across

# design
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set rtl_options {}
foreach parameter [dict get $options -parameter] {
    lappend rtl_options -parameter $parameter
}
foreach module [dict get $options -blackbox] {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R

synthesize -stages $out/hints
write_hints $out/hints
write_netlist -flat -paths $out/synth.v

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 standard 0 SL 0 L 0 R 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || $master in $macros || $master eq "nst_slice"} {
        dict incr counts macros
        continue
    }
    dict incr counts standard
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr counts $vt }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $master]} { dict incr counts buffers }
    if {[string match TIE* $master]} { dict incr counts ties }
}
set standard [dict get $counts standard]
set report [open $out/counts.txt w]
puts $report "top             $top"
puts $report "options         [lrange $argv 4 end]"
puts $report "cells           [dict get $counts cells]"
puts $report "standard_cells  $standard"
puts $report "logic_cells     [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $report "macros          [dict get $counts macros]"
puts $report "flops           [dict get $counts flops]"
puts $report "clock_gates     [dict get $counts clock_gates]"
puts $report "area_um2        [format %.1f $area]"
foreach vt {R L SL} {
    puts $report [format "%-15s %d (%.1f%%)" ${vt}VT_cells [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $standard)}]]
}
# the estimate's slack counts layout wires and a clock tree, the ideal one neither
set estimate_slack {}
set estimate [open $out/estimate.txt]
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]] {
    lappend estimate_slack $slack
}
close $estimate
if {[llength $estimate_slack]} {
    puts $report "slack_ps_estimate  [format %.1f [tcl::mathfunc::min {*}$estimate_slack]]"
}
puts $report "slack_ps_ideal  [format %.1f [worst_slack -max]]"
close $report
