proc scan_master_for {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    set drive [expr {$drive > 4 ? 4 : $drive}]
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# flops with an asynchronous set or reset have no scan twin and stay as they are
proc swap_scan_flops {scan_enable keep_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[regexp $pattern $name]} { set keep 1 }
    }
    set twin [scan_master_for $master_name]
    if {$keep || $twin eq ""} {
      incr kept
      continue
    }
    set new_master [$db findMaster $twin]
    if {$new_master eq "NULL"} { error "no scan master $twin" }
    set nets [dict create]
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept flops kept"
  return $swapped
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# flops reached from a net through buffers and inverters only
proc flop_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} { return $found }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      if {[[$term getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[flop_loads [$out getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}

proc flop_driver {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} { return $driver }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sort_by_y {insts descending} {
  set keyed [lmap inst $insts { list [lindex [inst_center $inst] 1] $inst }]
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  lmap item [lsort -integer $order -index 0 $keyed] { lindex $item 1 }
}

# one strip a chain, up its west half and down its east half, so that each
# chain starts and ends at the south edge with the scan ports
proc order_domain {insts chain_count} {
  set keyed [lmap inst $insts { list [lindex [inst_center $inst] 0] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [sort_by_y [lrange $strip 0 [expr {$half - 1}]] 0]
    set down [sort_by_y [lrange $strip $half end] 1]
    lappend chains [concat $up $down]
  }
  return $chains
}

# a synchronizer's second stage follows its first, so that the first feeds
# nothing else and never ends a chain
proc keep_synchronizers_together {chains first_stages} {
  set second_of [dict create]
  foreach first $first_stages {
    set loads [flop_loads [[$first findITerm QN] getNet]]
    if {[llength $loads] == 1} { dict set second_of $first [lindex $loads 0] }
  }
  set moved [dict create]
  dict for {first second} $second_of { dict set moved $second 1 }
  set result {}
  foreach chain $chains {
    set ordered {}
    foreach inst $chain {
      if {[dict exists $moved $inst]} continue
      lappend ordered $inst
      if {[dict exists $second_of $inst]} { lappend ordered [dict get $second_of $inst] }
    }
    lappend result $ordered
  }
  return $result
}

proc insert_port_buffer {name input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc free_port_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      $term disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
}

# domains: {clock first_chain chain_count}, chain n from scan_in[n] to scan_out[n]
proc stitch_scan_chains {domains sync_patterns max_length} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  set unknown 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { incr unknown; continue }
    dict lappend by_clock $clock $inst
  }
  if {$unknown} { error "scan: $unknown flops with no clock port" }

  set first_stages {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set named 0
    foreach pattern $sync_patterns {
      if {[regexp $pattern [$inst getName]]} { set named 1 }
    }
    set source [flop_driver $inst]
    set crossing [expr {$source ne "" && [clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
    if {$named || $crossing} { lappend first_stages $inst }
  }
  puts "scan: [llength $first_stages] synchronizer first stages"

  set report {}
  foreach domain $domains {
    lassign $domain clock first_chain chain_count
    if {![dict exists $by_clock $clock]} { error "scan: no flops on $clock" }
    set insts [dict get $by_clock $clock]
    dict unset by_clock $clock
    set chains [order_domain $insts $chain_count]
    set chains [keep_synchronizers_together $chains $first_stages]
    set index $first_chain
    foreach chain $chains {
      # a first stage whose second stage was not found moves to the chain's start
      if {[lindex $chain end] in $first_stages} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }
      if {[llength $chain] > $max_length} { error "scan: chain $index holds [llength $chain] flops" }
      if {[lindex $chain end] in $first_stages} { error "scan: chain $index ends on a synchronizer" }
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set out_net [port_net "scan_out\[$index\]"]
      free_port_net $out_net
      insert_port_buffer scan_out_buffer_$index $previous $out_net
      lappend report [list $index $clock [llength $chain]]
      incr index
    }
  }
  if {[dict size $by_clock]} { error "scan: flops on clocks with no chain: [dict keys $by_clock]" }
  foreach line $report { puts "scan: chain [lindex $line 0] on [lindex $line 1], [lindex $line 2] flops" }
  return $report
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# synthesis ties the test enable of its own clock gates low, and the tie cell
# goes once nothing else reads it
proc connect_clock_gate_enables {scan_enable} {
  set enable_net [port_net $scan_enable]
  set moved 0
  set kept 0
  set ties_removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} continue
    set term [$inst findITerm SE]
    set old_net [$term getNet]
    if {$old_net eq $enable_net} {
      incr kept
      continue
    }
    $term disconnect
    $term connect $enable_net
    incr moved
    if {$old_net eq "NULL"} continue
    set readers 0
    set driver ""
    foreach other [$old_net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr readers }
    }
    if {$readers == 0 && [llength [$old_net getBTerms]] == 0} {
      if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr ties_removed
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: $moved clock gate test enables moved to $scan_enable, $kept already on it, $ties_removed tie cells removed"
  return $moved
}
