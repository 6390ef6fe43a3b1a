source [file join [file dirname [info script]] setup.tcl]

# spares beside the allocator for the stall change of revision B
set spare_module u_alloc
set spare_masters {NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R NAND3xp33_ASAP7_75t_R NOR3xp33_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_copies 8

switch $::env(PLACE_STEP) {
  global { global_step }
  detail { detail_step }
  default { error "PLACE_STEP is global or detail" }
}
