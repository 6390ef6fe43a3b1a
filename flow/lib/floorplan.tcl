proc dbu {} { [ord::get_db_tech] getDbUnitsPerMicron }
proc to_um {value} { expr {double($value) / [dbu]} }
proc to_dbu {value} { expr {round($value * [dbu])} }

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

proc site_size {} {
  global site_name
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} { set site $found }
  }
  if {$site eq "NULL"} { error "no site $site_name" }
  list [to_um [$site getWidth]] [to_um [$site getHeight]]
}

proc netlist_areas {} {
  set cells 0.0
  set macros 0.0
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} { incr registers }
    }
  }
  dict create cells $cells macros $macros registers $registers
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orientation \
          [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc layer_tracks {layer_name span} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pitch [to_um [lindex [$grid getGridPatternY 0] 2]]
  } else {
    set pitch [to_um [lindex [$grid getGridPatternX 0] 2]]
  }
  expr {int($span / $pitch)}
}

proc tracks_across {layers span} {
  set total 0
  foreach layer $layers { incr total [layer_tracks $layer $span] }
  return $total
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# pins take every other track, so that each can be reached from both sides
proc check_edge_pins {edge span pin_count layers} {
  set places [expr {[tracks_across $layers $span] / 2}]
  puts [format "pins %s: %d pins, %d places on %s over %.1f um" $edge $pin_count $places [join $layers /] $span]
  if {$pin_count > $places} { error "pins on the $edge edge do not fit: $pin_count for $places places" }
}

proc check_bus_tracks {name bits span layers share} {
  set tracks [tracks_across $layers $span]
  set usable [expr {int($tracks * $share)}]
  puts [format "bus %s: %d bits, %d tracks on %s over %.1f um, %d usable at %.0f %%" \
          $name $bits $tracks [join $layers /] $span $usable [expr {100 * $share}]]
  if {$bits > $usable} { error "bus $name does not fit: $bits bits for $usable tracks" }
}

proc fence_cells {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
  return $members
}

proc cells_area_matching {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

proc make_kit_tracks {} {
  global platform_dir
  source [file join $platform_dir openRoad make_tracks.tcl]
}
