# Port registers whose clock comes too late at the slow corner
# The clock gate u_l1_if.clockgate$_2 drives five registers from (81, 87) um:
# two 100 um to the north and these three 93 um to the east. Its tree gives
# each of them a leaf buffer of its own, the fifth buffer behind the gate, and
# on run 47 their clock pins sat 49 to 52 ps after the mean arrival at the
# top's port registers in the flow's extraction; the sign-off command read
# fill_index_q[5] at +52.9 ps against its bound of 5% of the period (47.6 ps).
# Each register is moved from its leaf buffer to the net that feeds the
# buffer, and the buffer is removed: 34 to 36 ps earlier, with no other sink
# on these leaves.
set clock_eco_registers {
  {u_l1_if.fill_index_q[5]$_DFFE_PP_}
  {u_l1_if.fill_line_q[0]$_DFFE_PP_}
  {u_l1_if.fill_line_q[1]$_DFFE_PP_}
}

# takes each register off a leaf buffer that clocks it alone; the caller
# routes the touched nets
proc clock_eco_edits {registers} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} { error "clock ECO: no register $name" }
    set clock_pin [$register findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver ""
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { error "clock ECO: $name has no driven clock" }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "clock ECO: $name is clocked by [$buffer getName], which is no buffer"
    }
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    if {$sinks != 1} { error "clock ECO: [$leaf getName] has $sinks sinks" }
    set parent [[$buffer findITerm A] getNet]
    puts "clock ECO: $name from [$leaf getName] to [$parent getName], [$buffer getName] removed"
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    $clock_pin connect $parent
    if {[$parent getWire] ne "NULL"} { odb::dbWire_destroy [$parent getWire] }
    incr removed
  }
  return $removed
}
