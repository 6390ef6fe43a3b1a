set level $::env(LEVEL)
set step $::env(STEP)
source [file join [file dirname [file normalize [info script]]] .. flow $level setup.tcl]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : [file join $build_root check]}]
file mkdir $check_dir
set start_file [file join $check_dir targets_${level}_start.txt]

# the specification's targets
set target_utilization_pct [dict create nst_slice 58.0 nst_top 60.0]
set utilization_tolerance_pct 1.5
set target_aspect 1.25
set aspect_tolerance 0.05
set channel_max_um 12.0
set slvt_max_pct 35.0

# the starting figures come from the synthesized netlist, before scan, tree and repair
if {$step eq "start"} {
  load_netlist
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[info exists slice_master] && [$master getName] eq $slice_master} continue
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set handle [open $start_file w]
  puts $handle [list cells $cells macros $macros]
  close $handle
  puts [format "netlist of %s: %.1f um2 of cells, %.1f um2 of own macros" $level $cells $macros]
  exit 0
}

proc read_text {path} {
  set handle [open [require_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
foreach line [split [read_text $pending_file] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend pending_keys [lindex $line 0] }
}

set failures 0
proc verdict {key ok detail} {
  global failures pending_keys
  if {$ok} {
    puts "pass $key: $detail"
  } elseif {$key in $pending_keys} {
    puts "open $key: $detail, listed as pending"
  } else {
    puts "FAIL $key: $detail"
    incr failures
  }
}

set start [read_text $start_file]
read_db [require_file [file join [stage_dir route] $level.odb]]
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}
set block [ord::get_db_block]

# own area: the core without the slices at the top
set slice_area 0.0
set slices {}
if {[info exists slice_master]} {
  set slices [macros_of $slice_master]
  foreach inst $slices {
    set box [$inst getBBox]
    set slice_area [expr {$slice_area + [to_um [$box getDX]] * [to_um [$box getDY]]}]
  }
}
set areas [design_areas]
set own_core [expr {[dict get $areas core] - $slice_area}]
set own_macros [expr {[dict get $areas macros] - $slice_area}]
set start_pct [expr {100.0 * ([dict get $start cells] + [dict get $areas taps] + [dict get $start macros]) / $own_core}]
set final_pct [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + $own_macros) / $own_core}]
set target_pct [dict get $target_utilization_pct $level]
set key [expr {$level eq "nst_top" ? "top_own_utilization" : "slice_utilization"}]
verdict $key [expr {abs($start_pct - $target_pct) <= $utilization_tolerance_pct}] \
  [format "%.1f %% at the start (synthesized cells, taps and macros over %.1f um2), %.1f %% routed, target %.0f %%" \
     $start_pct $own_core $final_pct $target_pct]

# outline
set die [$block getDieArea]
set width [to_um [$die dx]]
set height [to_um [$die dy]]
set aspect [expr {$height / $width}]
if {$level eq "nst_top"} {
  verdict outline_aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, %.3f tall to 1 wide, target %.2f" $width $height $aspect $target_aspect]
} else {
  puts [format "info slice outline: %.3f x %.3f um, %.3f tall to 1 wide" $width $height $aspect]
}

# channels between the slices
if {[llength $slices]} {
  set gaps {}
  foreach a $slices {
    set a_box [$a getBBox]
    set nearest_x {}
    set nearest_y {}
    foreach b $slices {
      if {$a eq $b} continue
      set b_box [$b getBBox]
      set overlap_y [expr {min([$a_box yMax], [$b_box yMax]) - max([$a_box yMin], [$b_box yMin])}]
      set overlap_x [expr {min([$a_box xMax], [$b_box xMax]) - max([$a_box xMin], [$b_box xMin])}]
      if {$overlap_y > 0 && [$b_box xMin] >= [$a_box xMax]} { lappend nearest_x [to_um [expr {[$b_box xMin] - [$a_box xMax]}]] }
      if {$overlap_x > 0 && [$b_box yMin] >= [$a_box yMax]} { lappend nearest_y [to_um [expr {[$b_box yMin] - [$a_box yMax]}]] }
    }
    if {[llength $nearest_x]} { lappend gaps [tcl::mathfunc::min {*}$nearest_x] }
    if {[llength $nearest_y]} { lappend gaps [tcl::mathfunc::min {*}$nearest_y] }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1}]
  verdict slice_channels [expr {[llength $gaps] == 4 && $widest <= $channel_max_um}] \
    [format "%d channels, the widest %.2f um, at most %.1f um" [llength $gaps] $widest $channel_max_um]
}

# threshold voltage mix
set vt [dict get $areas vt]
set counted [expr {[dict get $vt R] + [dict get $vt L] + [dict get $vt SL]}]
set slvt_pct [slvt_share_pct $areas]
set key [expr {$level eq "nst_top" ? "top_slvt_share" : "slice_slvt_share"}]
verdict $key [expr {$counted > 0 && $slvt_pct <= $slvt_max_pct}] \
  [format "%.1f %% of %d cells, at most %.0f %%" $slvt_pct $counted $slvt_max_pct]

if {$failures} {
  puts "FAIL $level: $failures targets missed"
  exit 1
}
puts "pass $level: every target met or listed"
