# L1 fill inputs that the sign-off timing reads closest to their budget
# The sign-off command times these inputs from the mean clock arrival of its own
# extraction, and read fill_data[371] at -3.3 ps and four more under 10 ps on run
# 43, where the flow read them above its 10 ps aim. Their buffer chains from the
# pins are taken from BUFx2 and BUFx3 to BUFx4f of the same threshold voltage.
set input_eco_registers {
  {u_l1_if.fill_data[371]$_DFF_P_}
  {u_l1_if.fill_data[283]$_DFF_P_}
  {u_l1_if.fill_data[417]$_DFF_P_}
  {u_l1_if.fill_data[442]$_DFF_P_}
  {u_l1_if.fill_data[352]$_DFF_P_}
}

# buffers between an input port and a register's D pin, nearest the register first
proc input_buffers {register} {
  set buffers {}
  set net [[$register findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    lappend buffers $cell
    set net [[$cell findITerm A] getNet]
  }
  return $buffers
}

# one incremental round on the routed database: the input buffers above, and
# the clock moves of clock_eco.tcl
proc route_eco_step {registers clock_registers} {
  global fill_cells
  set block [ord::get_db_block]
  set dir [stage_dir route]

  remove_fillers
  global_route -start_incremental
  set resized 0
  foreach name $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} { error "input ECO: no register $name" }
    foreach buffer [input_buffers $register] {
      if {![regexp {^BUFx[23]_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> vt]} continue
      replace_cell [get_cells [$buffer getName]] BUFx4f_ASAP7_75t_$vt
      incr resized
    }
  }
  if {$resized == 0} { error "input ECO: no buffer was resized" }
  puts "input ECO: $resized buffers resized on [llength $registers] fill inputs"
  set moved [clock_eco_edits $clock_registers]
  puts "clock ECO: $moved registers moved"
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [clear_report [file join $dir drc.rpt]] -verbose 1
  check_antennas -report_file [file join $dir antenna.rpt]

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  set handle [open [file join $dir unrouted.txt] w]
  puts $handle "unrouted nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 99] { puts $handle $name }
  close $handle

  filler_placement $fill_cells
  check_placement -verbose
  save_stage route
  save_final
  stage_report route
}
