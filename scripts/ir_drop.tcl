source [file join [file dirname [file normalize [info script]]] power_common.tcl]

set level $::env(LEVEL)
if {$level ni {nst_slice nst_top}} { error "LEVEL must be nst_slice or nst_top" }
set key [expr {$level eq "nst_slice" ? "slice_ir_drop" : "top_ir_drop"}]
set drop_max [dict get {nst_slice 0.005 nst_top 0.020} $level]
set block_drop_max 0.025
set ir_dir [file join $power_dir ir]
set out_dir [expr {[info exists ::env(POWER_CASE)] ? [file join $power_dir check $::env(POWER_CASE)] : $ir_dir}]
file mkdir $out_dir
set feed_config [expr {[info exists ::env(FEED_CONFIG)] ? $::env(FEED_CONFIG) : "signoff/nst_top.toml"}]

# routed layout at the typical corner
if {$level eq "nst_slice"} {
  read_typical_libraries {fakeram_256x64 fakeregfile_128x64}
} else {
  read_typical_libraries {fakeram_256x64 fakeram7_64x256}
  read_liberty [require_file [file join $build_root nst_slice abstract nst_slice_TT.lib]]
}
read_db [require_file [file join $ir_dir $level.odb]]
read_sdc [require_file constraints/${level}_func.sdc]
read_spef [require_file [file join $build_root $level route $level.spef]]
set block [ord::get_db_block]
puts "corner: TT, $supply_voltage V, 25 C; activity of the workload run"

# feed points, as x y size in microns
proc slice_feeds {slice net} {
  global ir_dir key
  set file [file join $ir_dir feeds ${slice}_$net.txt]
  if {![file exists $file]} { give_up $key "no feed points $file" }
  set handle [open $file]
  set points [split [string trim [read $handle]] \n]
  close $handle
  return $points
}

proc config_feeds {file} {
  global key
  set handle [open [require_file $file]]
  set text [read $handle]
  close $handle
  if {![regexp {(?:^|\n)\[power\]\n(.*?)(?:\n\[|$)} $text -> section]} { give_up $key "no \[power\] table in $file" }
  set feeds [dict create]
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $section -> body]} { give_up $key "no sources.$net in $file" }
    set entries [regexp -all -inline {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]} $body]
    if {[llength $entries] / 4 != [regexp -all {\[} $body]} { give_up $key "sources.$net in $file is not a list of \[layer, x, y\]" }
    set points {}
    foreach {all layer x y} $entries {
      if {$layer ne "M7"} { give_up $key "a $net feed point is on $layer, and the grid is analyzed up to M7" }
      lappend points [list $x $y]
    }
    dict set feeds $net $points
  }
  return $feeds
}

# every feed point must land on an M7 strap of its net, whose width is the size of the feed
proc on_straps {net points} {
  global block key
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps [list [to_um [$sbox xMin]] [to_um [$sbox yMin]] [to_um [$sbox xMax]] [to_um [$sbox yMax]]]
      }
    }
  }
  set sized {}
  foreach point $points {
    lassign $point x y
    set size {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set size [expr {min($x1 - $x0, $y1 - $y0)}]; break }
    }
    if {$size eq ""} { give_up $key "the $net feed point ($x, $y) lies on no M7 strap of $net" }
    lappend sized [list $x $y $size]
  }
  return $sized
}

if {$level eq "nst_slice"} {
  set feeds [dict create]
  foreach slice $slices {
    foreach net {VDD VSS} { dict set feeds $slice $net [slice_feeds $slice $net] }
  }
} else {
  set feeds [config_feeds $feed_config]
}
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}
if {$level eq "nst_top"} {
  foreach net {VDD VSS} { dict set feeds $net [on_straps $net [dict get $feeds $net]] }
}

# memories at the specification's power, slices at their own
proc set_block_powers {slice_power} {
  global block macro_power key
  set total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[dict exists $macro_power $master]} {
      set power [dict get $macro_power $master]
    } elseif {[dict exists $slice_power [$inst getName]]} {
      set power [dict get $slice_power [$inst getName]]
    } else {
      give_up $key "no power for [$inst getName] ($master)"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
  }
  return $total
}

# worst static drop of a net from its feed points, taken over the supply pins of every instance
proc worst_drop {net points tag {watched {}}} {
  global out_dir supply_voltage key watched_drop
  set level_voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set sources [file join $out_dir ${tag}_$net.vsrc]
  set handle [open $sources w]
  foreach point $points {
    lassign $point x y size
    puts $handle "$x, $y, $size, $level_voltage"
  }
  close $handle
  set voltages [file join $out_dir ${tag}_$net.csv]
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage $level_voltage
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  if {![file exists $voltages]} { give_up $key "no voltages of $net written" }

  set handle [open $voltages]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { give_up $key "unknown columns in $voltages: $header" }
  set worst -1.0
  set where {}
  set rows 0
  set watched_drop [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} { give_up $key "unreadable row in $voltages: $line" }
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {$drop > $worst} { set worst $drop; set where [list $inst $x $y] }
    if {$inst in $watched} { dict set watched_drop $inst $drop }
    incr rows
  }
  close $handle
  if {$rows == 0} { give_up $key "no instance pins of $net in $voltages" }
  return [list $worst {*}$where]
}

proc drop_text {drop} {
  global supply_voltage
  format "%.2f mV (%.2f %%)" [expr {$drop * 1e3}] [expr {100 * $drop / $supply_voltage}]
}

if {$level eq "nst_slice"} {
  set results [open [file join $out_dir slice_results.txt] w]
  set worst [dict create VDD {0.0} VSS {0.0}]
  foreach slice $slices {
    set pins [read_activity $key [activity_file workload] nst_top_tb/dut/$slice]
    set groups [power_groups $key]
    set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    set memories [set_block_powers {}]
    puts "power $slice: standard cells [mw $cells] mW from $pins pins, memories [mw $memories] mW"
    set line "$slice cells $cells memories $memories"
    foreach net {VDD VSS} {
      set points [dict get $feeds $slice $net]
      lassign [worst_drop $net $points $slice] drop inst x y
      puts "drop $slice $net: [drop_text $drop] at $inst ($x, $y), [llength $points] feed points"
      append line " $net $drop"
      if {$drop > [lindex [dict get $worst $net] 0]} { dict set worst $net [list $drop $slice] }
    }
    puts $results $line
  }
  close $results
  set drop 0.0
  foreach net {VDD VSS} {
    lassign [dict get $worst $net] net_drop slice
    puts "drop nst_slice $net: worst [drop_text $net_drop] in $slice"
    if {$net_drop > $drop} { set drop $net_drop; set text "$net in $slice" }
  }
  verdict $key [expr {$drop <= $drop_max * $supply_voltage}] \
    "worst [drop_text $drop] on $text, at most [format %.1f [expr {100 * $drop_max}]] %"
} else {
  set file [file join $ir_dir slice_results.txt]
  if {![file exists $file]} { give_up $key "no slice results $file, which the slice level writes" }
  set slice_power [dict create]
  set slice_drop [dict create VDD 0.0 VSS 0.0]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\S+) cells (\S+) memories (\S+) VDD (\S+) VSS (\S+)$} $line -> slice cells memories vdd vss]} {
      give_up $key "unreadable line in $file: $line"
    }
    dict set slice_power $slice [expr {$cells + $memories}]
    dict set slice_drop VDD [expr {max([dict get $slice_drop VDD], $vdd)}]
    dict set slice_drop VSS [expr {max([dict get $slice_drop VSS], $vss)}]
  }
  close $handle
  foreach slice $slices {
    if {![dict exists $slice_power $slice]} { give_up $key "no power of $slice in $file" }
  }

  set pins [read_activity $key [activity_file workload] nst_top_tb/dut]
  set groups [power_groups $key]
  set cells [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
  set blocks [set_block_powers $slice_power]
  puts "power nst_top: own standard cells [mw $cells] mW from $pins pins, memories and slices [mw $blocks] mW\
        (slices [join [lmap slice $slices { mw [dict get $slice_power $slice] }] {, }] mW)"
  set drop 0.0
  set worst_sum 0.0
  foreach net {VDD VSS} {
    set points [dict get $feeds $net]
    lassign [worst_drop $net $points top $slices] net_drop inst x y
    puts "drop nst_top $net: [drop_text $net_drop] at $inst ($x, $y), [llength $points] feed points"
    puts "drop nst_top $net at the slices' pins: [join [lmap slice $slices { format "%s %.2f mV" $slice [expr {1e3 * [dict get $watched_drop $slice]}] }] {, }]"
    set sum [expr {$net_drop + [dict get $slice_drop $net]}]
    puts "sum $net: slice [drop_text [dict get $slice_drop $net]] and top [drop_text $net_drop] give [drop_text $sum],\
          [expr {$sum <= $block_drop_max * $supply_voltage ? "within" : "over"}] [format %.1f [expr {100 * $block_drop_max}]] %"
    if {$net_drop > $drop} { set drop $net_drop; set text $net }
    if {$sum > $worst_sum} { set worst_sum $sum; set sum_text $net }
  }
  verdict ir_drop_sum [expr {$worst_sum <= $block_drop_max * $supply_voltage}] \
    "slice and top together [drop_text $worst_sum] on $sum_text, at most [format %.1f [expr {100 * $block_drop_max}]] %"
  verdict $key [expr {$drop <= $drop_max * $supply_voltage}] \
    "worst [drop_text $drop] on $text, at most [format %.1f [expr {100 * $drop_max}]] %"
}
exit [expr {$failures ? 1 : 0}]
