set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] .. flow $level setup.tcl]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_kit_lefs $macro_lefs
read_def [require_file [file join [stage_dir place] $level.def]]
if {[info exists ::env(MUTATION)]} {
  source $::env(MUTATION)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]

proc box_um {box} {
  list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# utilization
set areas [design_areas]
set slice_area 0.0
foreach inst [$block getInsts] {
  if {[info exists slice_master] && [[$inst getMaster] getName] eq $slice_master} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set slice_area [expr {$slice_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set own_core [expr {[dict get $areas core] - $slice_area}]
set own_used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros] - $slice_area}]
set utilization [expr {$own_used / $own_core}]
verdict utilization [expr {$utilization <= $check_utilization_max}] \
  [format "%.1f %% of the own core, at most %.0f %%" [expr {100 * $utilization}] [expr {100 * $check_utilization_max}]]

# macros: orientation, halo and the room in front of the pin edge
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set gaps [list left [$box xMin] bottom [$box yMin] right [expr {$width - [$box xMax]}] top [expr {$height - [$box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr edges $nearest
  }
  if {[dict size $edges] != 1} { return "" }
  lindex [dict keys $edges] 0
}

proc turned_edge {edge orientation} {
  set flips [dict create R0 {} MY {left right right left} MX {bottom top top bottom} \
               R180 {left right right left bottom top top bottom}]
  if {![dict exists $flips $orientation]} { return "" }
  set map [dict get $flips $orientation]
  expr {[dict exists $map $edge] ? [dict get $map $edge] : $edge}
}

proc front_strip {box edge depth} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    left { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
    right { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
    bottom { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
    top { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
  }
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$ix0 >= $ox0 - 1e-6 && $iy0 >= $oy0 - 1e-6 && $ix1 <= $ox1 + 1e-6 && $iy1 <= $oy1 + 1e-6}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box [box_um [$inst getBBox]]
  set allowed [expr {[dict exists $check_macro_orientations $master_name] ? [dict get $check_macro_orientations $master_name] : {}}]
  verdict "orientation $name" [expr {$orientation in $allowed}] "$orientation, allowed: $allowed"
  verdict "inside $name" [inside $box $core_box] "within the core"
  set edge [turned_edge [pin_edge [$inst getMaster]] $orientation]
  if {$edge eq ""} {
    verdict "pin edge $name" 0 "pins on several edges or a turned orientation"
    continue
  }
  set strip [front_strip $box $edge $check_pin_room]
  set blocked [expr {![inside $strip $core_box]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_um [$other getBBox]]]} { set blocked 1 }
  }
  verdict "pin edge $name" [expr {!$blocked}] "pins face $edge with $check_pin_room um of rows in front"
}

set halo_hits 0
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lappend cell_boxes [box_um [$inst getBBox]]
}
foreach inst $macros {
  set keepout [grow [box_um [$inst getBBox]] [expr {$macro_halo - 0.001}]]
  foreach box $cell_boxes {
    if {[overlaps $box $keepout]} { incr halo_hits }
  }
}
verdict halos [expr {$halo_hits == 0}] "$halo_hits cells within $macro_halo um of a macro"

# slice array at the top
if {[info exists slice_master]} {
  set slices [macros_of $slice_master]
  set xs [lsort -real -unique [lmap inst $slices { lindex [box_um [$inst getBBox]] 0 }]]
  set ys [lsort -real -unique [lmap inst $slices { lindex [box_um [$inst getBBox]] 1 }]]
  verdict "slice array" [expr {[llength $slices] == 4 && [llength $xs] == 2 && [llength $ys] == 2}] \
    "[llength $slices] slices in [llength $xs] columns and [llength $ys] rows"
  lassign [master_size $slice_master] slice_width slice_height
  set channel_x [expr {[lindex $xs 1] - [lindex $xs 0] - $slice_width}]
  set channel_y [expr {[lindex $ys 1] - [lindex $ys 0] - $slice_height}]
  verdict "slice channels" [expr {$channel_x > 0 && $channel_y > 0 && $channel_x <= $check_channel_max && $channel_y <= $check_channel_max}] \
    [format "%.2f um between columns, %.2f um between rows, at most %.1f um" $channel_x $channel_y $check_channel_max]
  set east_gap [expr {[lindex $core_box 2] - [lindex $xs 1] - $slice_width}]
  set north_gap [expr {[lindex $core_box 3] - [lindex $ys 1] - $slice_height}]
  verdict "slice corner" [expr {$east_gap <= $macro_halo + 0.01 && $north_gap <= $macro_halo + 0.01}] \
    [format "%.2f um to the east and %.2f um to the north edge of the core" $east_gap $north_gap]
  verdict "slice pins" [expr {[pin_edge [[ord::get_db] findMaster $slice_master]] eq "bottom"}] "every slice pin on its south edge"
}

# window block
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] ne $region} continue
    incr members
    set box [box_um [$inst getBBox]]
    set held 0
    foreach boundary $boxes {
      if {[inside $box [box_um $boundary]]} { set held 1 }
    }
    if {!$held} { incr outside }
  }
  verdict "region [$region getName]" [expr {$members > 0 && $outside == 0}] "$members cells, $outside outside the region"
}

# pins
proc pin_side {bterm die_box} {
  lassign $die_box x0 y0 x1 y1
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] bx0 by0 bx1 by1
      if {abs($bx0 - $x0) < 0.01} { lappend sides left }
      if {abs($bx1 - $x1) < 0.01} { lappend sides right }
      if {abs($by0 - $y0) < 0.01} { lappend sides bottom }
      if {abs($by1 - $y1) < 0.01} { lappend sides top }
    }
  }
  lsort -unique $sides
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set wanted ""
  foreach rule $check_pin_sides {
    lassign $rule pattern side
    if {[string match $pattern [$bterm getName]]} { set wanted $side; break }
  }
  if {[pin_side $bterm $die_box] ne $wanted} { lappend misplaced [$bterm getName] }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "$pin_count pins, [llength $misplaced] on the wrong side [lrange $misplaced 0 4]"

if {[info exists slice_master]} {
  set band_top [band_top]
  set high {}
  foreach name [ports_matching {l1_*}] {
    foreach pin [[$block findBTerm $name] getBPins] {
      if {[to_um [[$pin getBBox] yMax]] > $band_top} { lappend high $name }
    }
  }
  verdict "L1 pins in the band" [expr {[llength $high] == 0}] "[llength $high] above the band"
}

# routing layers
set top_number [[[ord::get_db_tech] findLayer $check_top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} { incr high_shapes }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} { incr high_shapes }
    }
  }
}
verdict "routing layers" [expr {$high_shapes == 0}] "$high_shapes shapes above $check_top_layer"
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { lappend supply_layers none; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins" [expr {$supply_layers eq $check_supply_pin_layer}] "on $supply_layers"
set missing_tracks {}
for {set number 1} {$number <= $top_number} {incr number} {
  set layer [[ord::get_db_tech] findRoutingLayer $number]
  if {[$block findTrackGrid $layer] eq "NULL"} { lappend missing_tracks [$layer getName] }
}
verdict tracks [expr {[llength $missing_tracks] == 0}] "track grids up to $check_top_layer, missing: $missing_tracks"

# scan chains
proc chain_successors {net out_port} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_port} { lappend found [list port $out_port] }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

set sync_first {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set named 0
  foreach pattern $sync_first_patterns {
    if {[regexp $pattern [$inst getName]]} { set named 1 }
  }
  set source [flop_driver $inst]
  if {$named || ($source ne "" && [clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]])} {
    dict set sync_first $inst 1
  }
}

set on_chain [dict create]
foreach domain $scan_domains {
  lassign $domain clock first_chain chain_count
  for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ending ""
    while {$length <= $scan_max_length + 1} {
      set next [chain_successors $net "scan_out\[$index\]"]
      if {[llength $next] != 1} { set ending "[llength $next] successors after $length flops"; break }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} { set ending $item; break }
      if {[dict exists $on_chain $item]} { set ending "a loop at [$item getName]"; break }
      dict set on_chain $item $index
      lappend clocks [clock_source [$item findITerm CLK]]
      set last $item
      incr length
      set net [[$item findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set ok [expr {$ending eq "scan_out\[$index\]" && $length > 0 && $length <= $scan_max_length
                  && $clocks eq $clock && ![dict exists $sync_first $last]}]
    verdict "chain $index" $ok "$length flops on $clocks, ends at $ending"
  }
}

set loose 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $on_chain $inst]} { incr loose }
  if {[string match DFF* $master] && ![string match DFFASR* $master]} { lappend plain [$inst getName] }
}
verdict "scan flops on chains" [expr {$loose == 0}] "[dict size $on_chain] on chains, $loose left off"
verdict "plain flops" [expr {[llength $plain] == 0}] "[llength $plain] without a scan twin [lrange $plain 0 4]"

# scan enable tree
set net [[$block findBTerm $scan_enable] getNet]
set worst 0
set pending [list $net]
while {[llength $pending]} {
  set pending [lassign $pending current]
  set fanout 0
  foreach term [$current getITerms] {
    if {![$term isInputSignal]} continue
    incr fanout
    set inst [$term getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  set worst [expr {max($worst, $fanout)}]
}
verdict "scan enable tree" [expr {$worst <= $check_scan_fanout_max}] "largest fanout $worst, at most $check_scan_fanout_max"

# test enables
# every scan flop and clock gate must see scan_en through buffers and an even
# number of inverters, or the registers behind a gate that is tied low stop in shift
set reached [dict create]
set pending [list [list [[$block findBTerm $scan_enable] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending current]
  lassign $current net inverted
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $next] }
      }
    } elseif {[[$term getMTerm] getName] eq "SE" && !$inverted} {
      dict set reached $inst 1
    }
  }
}
set gates 0
set loose_gates {}
set loose_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
    if {![dict exists $reached $inst]} { lappend loose_gates [$inst getName] }
  } elseif {[string match SDF* $master] && ![dict exists $reached $inst]} {
    incr loose_flops
  }
}
verdict "clock gate test enables" [expr {$gates > 0 && [llength $loose_gates] == 0}] \
  "$gates gates, [llength $loose_gates] not on $scan_enable [lrange $loose_gates 0 4]"
verdict "scan flop test enables" [expr {$loose_flops == 0}] "$loose_flops scan flops not on $scan_enable"

if {$failures} {
  puts "FAIL $level: $failures checks failed"
  exit 1
}
puts "pass $level: every check passed"
