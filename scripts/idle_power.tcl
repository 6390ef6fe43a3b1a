source [file join [file dirname [file normalize [info script]]] power_common.tcl]

set key idle_power_ratio
set ratio_max 0.15
set activity [dict create workload [activity_file workload] idle [activity_file idle]]
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}

# routed netlists and parasitics of both levels
read_typical_libraries {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
read_verilog [require_file [file join $build_root nst_slice final nst_slice.v]]
read_verilog [require_file [file join $build_root nst_top final nst_top.v]]
link_design nst_top
read_sdc [require_file constraints/nst_top_func.sdc]
read_spef [require_file [file join $build_root nst_top route nst_top.spef]]
foreach slice $slices {
  read_spef -path $slice [require_file [file join $build_root nst_slice route nst_slice.spef]]
}
set periods [lmap clock {clk ring_clk} { format "%s %.3f ns" $clock [expr {[get_property [get_clocks $clock] period] / 1000.0}] }]
puts "corner: TT, $supply_voltage V, 25 C; [join $periods {, }]"

# standard cells are every group but the memories and pads
set cells [dict create]
foreach run {workload idle} {
  set pins [read_activity $key [dict get $activity $run] nst_top_tb/dut]
  set groups [power_groups $key]
  set total 0.0
  set parts {}
  foreach group {Sequential Combinational Clock} {
    set value [dict get $groups $group total]
    set total [expr {$total + $value}]
    lappend parts "[string tolower $group] [mw $value]"
  }
  dict set cells $run $total
  puts "power $run: standard cells [mw $total] mW ([join $parts {, }]), memories [mw [dict get $groups Macro total]] mW,\
        $pins pins from [dict get $activity $run]"
}

set ratio [expr {[dict get $cells idle] / [dict get $cells workload]}]
verdict $key [expr {$ratio <= $ratio_max}] [format "idle %s mW is %.1f %% of full load %s mW, at most %.0f %%" \
  [mw [dict get $cells idle]] [expr {100 * $ratio}] [mw [dict get $cells workload]] [expr {100 * $ratio_max}]]
exit [expr {$failures ? 1 : 0}]
