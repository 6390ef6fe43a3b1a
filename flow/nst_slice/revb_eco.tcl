source [file join [file dirname [info script]] setup.tcl]

set revb_dir [expr {[info exists ::env(REVB_DIR)] ? $::env(REVB_DIR) : "build/revb"}]
set start_odb [file join $build_root nst_slice final nst_slice.odb]
set start_spef [file join $build_root nst_slice route nst_slice.spef]
set eco_dir [file join $revb_dir nst_slice eco]
set final_dir [file join $revb_dir nst_slice final]
set max_changed [expr {[info exists ::env(REVB_MAX_CHANGED)] ? $::env(REVB_MAX_CHANGED) : 300}]
file mkdir $eco_dir $final_dir

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
  }
  return $nets
}

# revision A's routed slice, timed in functional mode
set ::clock_tree_built 1
set keep_case_analysis 1
read_libraries
read_db [require_file $start_odb]
read_constraints
set_propagated_clock [all_clocks]
read_spef [require_file $start_spef]
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# allocator registers, by their RTL names
set registers [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_alloc\.(stall|fill_pending|free_count\[[01]\]\[[0-8]\])\$} $name -> register]} {
    dict set registers $register $inst
  } elseif {[regexp {^spare_[0-9]+$} $name]} {
    lappend spares $inst
  }
}
if {[dict size $registers] != 20} { error "found [dict size $registers] of the 20 allocator registers" }
set spares [lmap item [lsort -integer -index 0 [lmap spare $spares { list [string range [$spare getName] 6 end] $spare }]] { lindex $item 1 }]
puts "revb: [llength $spares] spare cells"

# next-state nets at the register inputs
set fill_pending_next [[[dict get $registers fill_pending] findITerm D] getNet]
set free_next [dict create]
foreach bank {0 1} {
  for {set bit 0} {$bit < 9} {incr bit} {
    dict set free_next $bank $bit [[[dict get $registers "free_count\[$bank\]\[$bit\]"] findITerm D] getNet]
  }
}

# The fill-pending term is taken ahead of its reset gate, a NOR2 that shares its reset
# input with the free count gates, because it arrives last. Every reader of stall_next is
# overridden by the same reset, so the gate adds nothing there.
set fill_gate [driver_of $fill_pending_next]
set reset_inputs {}
dict for {bank bits} $free_next {
  dict for {bit net} $bits { lappend reset_inputs {*}[input_nets [driver_of $net]] }
}
set no_fill_pending [lmap net [input_nets $fill_gate] { if {$net in $reset_inputs} continue; set net }]
if {![string match NOR2x* [[$fill_gate getMaster] getName]] || [llength $no_fill_pending] != 1} {
  error "fill_pending_next comes from [[$fill_gate getMaster] getName] [$fill_gate getName], not a NOR2 with the reset"
}

# stall_next is the input of the stall register's reset OR whose logic reads the free counts
set free_registers [lmap register [dict keys $registers] {
  if {![string match free_count* $register]} continue
  dict get $registers $register
}]
set reset_or [driver_of [[[dict get $registers stall] findITerm D] getNet]]
set stall_next {}
foreach net [input_nets $reset_or] {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 5000} {
    set pending [lassign $pending current]
    set inst [driver_of $current]
    if {$inst eq "" || [dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {$inst in $free_registers} {
      lappend stall_next $net
      break
    }
    if {![is_scan_flop $inst] && ![[$inst getMaster] isBlock]} { lappend pending {*}[input_nets $inst] }
  }
}
if {[llength $stall_next] != 1} { error "no single stall_next net at [$reset_or getName]" }
set stall_or [driver_of $stall_next]
set parts [input_nets $stall_or]
if {![string match OR2x* [[$stall_or getMaster] getName]] || [llength $parts] != 2} {
  error "stall_next comes from [[$stall_or getMaster] getName], not a two-input OR"
}

# The new term is ORed into one of the two parts of stall_next. That is exact only if
# every reader of either part is an OR that takes both, so the check below stops the
# script on any other netlist.
foreach part $parts {
  set other [lindex $parts [expr {1 - [lsearch $parts $part]}]]
  foreach term [$part getITerms] {
    if {![$term isInputSignal]} continue
    set reader [$term getInst]
    if {![regexp {^OR[2-5]x} [[$reader getMaster] getName]] || $other ni [input_nets $reader]} {
      error "[$reader getName] reads [$part getName] without [$other getName]"
    }
  }
}

# the new term arrives after both parts, so it joins the part that its readers need latest
set latest -Inf
foreach part $parts {
  set required Inf
  foreach term [$part getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set required [expr {min($required, $arrival + [get_property $pin slack_max])}]
  }
  puts "revb: [$part getName] is needed at [format %.1f $required] ps"
  if {$required > $latest} {
    set latest $required
    set joined $part
  }
}
set joined_loads {}
foreach term [$joined getITerms] {
  if {[$term isInputSignal]} { lappend joined_loads $term }
}

# new logic
# A bank has fewer than 8 free slots when bits 3 to 8 of its next count are clear. The
# gates invert at every level, because the term has little time left after the counts.
set stall_part [odb::dbNet_create $block revb_stall_part]
foreach term $joined_loads {
  $term disconnect
  $term connect $stall_part
}
set gates {}
foreach bank {0 1} {
  foreach {part bits} {low {3 4 5} high {6 7 8}} {
    set inputs [dict create]
    foreach pin {A B C} bit $bits { dict set inputs $pin [dict get $free_next $bank $bit] }
    lappend gates [list NOR3 NOR3x1_ASAP7_75t_SL revb_bank${bank}_${part}_clear $inputs]
  }
}
lappend gates [list AOI22 AOI22x1_ASAP7_75t_SL revb_no_bank_under_8 [dict create A1 revb_bank0_low_clear \
                A2 revb_bank0_high_clear B1 revb_bank1_low_clear B2 revb_bank1_high_clear]]
lappend gates [list INV INVx2_ASAP7_75t_SL revb_joined_inverted [dict create A $joined]]
lappend gates [list OAI22 OAI22x1_ASAP7_75t_SL $stall_part [dict create A1 $no_fill_pending \
                A2 revb_no_bank_under_8 B1 revb_joined_inverted B2 revb_joined_inverted]]

routing_setup
global_route -start_incremental

# a kind with no spare left takes a new cell beside the spares, which the placement below moves too
set spare_place [[$block findInst spare_tie] getLocation]
set used {}
set touched [list $joined $no_fill_pending {*}[dict values [dict get $free_next 0]] {*}[dict values [dict get $free_next 1]]]
set tie_net [$block findNet spare_tie_low]
lappend touched $tie_net
foreach gate $gates {
  lassign $gate kind master output inputs
  set cell ""
  foreach spare $spares {
    if {$spare ni $used && [regexp "^${kind}x" [[$spare getMaster] getName]]} { set cell $spare; break }
  }
  if {$cell eq ""} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] revb_cell_[llength $used]]
    $cell setLocation {*}$spare_place
    $cell setPlacementStatus PLACED
  }
  lappend used $cell
  $cell setDoNotTouch 0
  if {[[$cell getMaster] getName] ne $master} { $cell swapMaster [[ord::get_db] findMaster $master] }
  if {[string match revb_* $output]} { set output [odb::dbNet_create $block $output] }
  foreach term [$cell getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal]} {
      set net [dict get $inputs $pin]
      if {[string match revb_* $net]} { set net [$block findNet $net] }
      $term disconnect
      $term connect $net
    } elseif {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  lappend touched $output
  puts "revb: [$cell getName] ([[$cell getMaster] getName]) drives [$output getName]"
}

# placement
# The spares sit at the centre of all allocator cells, which the waiter FIFOs pull far
# from the stall path, so each used spare is moved next to the cells it is wired to,
# into a run of fill cells that is wide enough, and only those fill cells go.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { lappend fillers $inst }
}
set removed_fillers 0
set placed {}
foreach cell [lreverse $used] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || $net eq $tie_net || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst in $used && $inst ni $placed} continue
      lassign [inst_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  set width [[$cell getMaster] getWidth]

  # fill cells near the target, by row and from the west
  set runs [dict create]
  foreach filler $fillers {
    lassign [$filler getLocation] x y
    if {abs($x - $target_x) > 10000 || abs($y - $target_y) > 10000} continue
    dict lappend runs $y [list $x [expr {$x + [[$filler getMaster] getWidth]}] $filler]
  }
  set best ""
  set best_distance Inf
  dict for {y row_fillers} $runs {
    set row_fillers [lsort -integer -index 0 $row_fillers]
    for {set first 0} {$first < [llength $row_fillers]} {incr first} {
      set start [lindex $row_fillers $first 0]
      set end [lindex $row_fillers $first 1]
      set covered [list [lindex $row_fillers $first 2]]
      for {set next [expr {$first + 1}]} {$end - $start < $width && $next < [llength $row_fillers]} {incr next} {
        if {[lindex $row_fillers $next 0] != $end} break
        set end [lindex $row_fillers $next 1]
        lappend covered [lindex $row_fillers $next 2]
      }
      if {$end - $start < $width} continue
      set distance [expr {abs($start - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $start $y $covered]
      }
    }
  }
  if {$best eq ""} { error "no room for [$cell getName] near ([to_um $target_x], [to_um $target_y]) um" }
  lassign $best x y covered
  foreach filler $covered {
    set fillers [lsearch -all -inline -not -exact $fillers $filler]
    odb::dbInst_destroy $filler
    incr removed_fillers
  }
  $cell setOrient [dict get $row_orient $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend placed $cell
  puts "revb: [$cell getName] moved to ([to_um $x], [to_um $y]) um, [format %.1f [to_um $best_distance]] um from its target"
}
puts "revb: $removed_fillers fill cells removed"

# legalize the moved cells alone
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $used} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
filler_placement -prefix REVB_FILLER_ $fill_cells
connect_supplies
foreach cell $used { $cell setDoNotTouch 1 }
check_placement -verbose

# cells added and moved against revision A
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  dict unset before $name
}
set removed [dict keys $before]
set changed [expr {[llength $added] + [llength [lsort -unique [concat $moved $resized]]]}]
set handle [open [file join $eco_dir changes.txt] w]
foreach {kind names} [list added $added moved $moved resized $resized removed $removed] {
  foreach name $names { puts $handle "$kind $name" }
}
close $handle
puts "revb: $changed cells added, moved or resized, at most $max_changed"
if {$changed > $max_changed} { error "the change adds, moves or resizes $changed cells, more than $max_changed" }

# routing of the touched nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file [clear_report [file join $eco_dir congestion.rpt]]
detailed_route -output_drc [clear_report [file join $eco_dir drc.rpt]] -verbose 1
check_antennas -report_file [file join $eco_dir antenna.rpt]

set violations 0
if {[file exists [file join $eco_dir drc.rpt]]} {
  set handle [open [file join $eco_dir drc.rpt]]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# revision B's routed slice
write_db [file join $final_dir $level.odb]
write_def [file join $final_dir $level.def]
write_verilog [file join $final_dir $level.v]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $final_dir $level.spef]
read_spef [file join $final_dir $level.spef]

set summary [open [file join $eco_dir summary.txt] w]
puts $summary "level $level revision B, functional mode"
puts $summary "cells added [llength $added] moved [llength $moved] resized [llength $resized] removed [llength $removed], changed $changed of at most $max_changed"
puts $summary "cells of the change [llength $used]: [lmap cell $used { $cell getName }]"
puts $summary "new term joined to [$joined getName], needed at [format %.1f $latest] ps in revision A"
puts $summary "router violations $violations, unrouted nets [llength $unrouted]"
foreach {delay scene label} {max slow "setup slow" min fast "hold fast" max fast "setup fast" min slow "hold slow"} {
  lassign [slack_summary $delay $scene] wns tns failing
  puts $summary [format "%s: wns %.1f ps tns %.1f ps failing %d" $label $wns $tns $failing]
}
close $summary
report_checks -path_delay max -scenes slow -through [get_nets revb_stall_part] -format full_clock_expanded \
  > [file join $eco_dir stall_slow.rpt]
report_checks -path_delay min -scenes fast -through [get_nets revb_stall_part] > [file join $eco_dir stall_hold_fast.rpt]

set handle [open [file join $eco_dir summary.txt]]
puts [read $handle]
close $handle
if {$violations || [llength $unrouted]} { error "routing left $violations violations and [llength $unrouted] unrouted nets" }
