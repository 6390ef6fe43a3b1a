# level nst_slice
# the test enable of one clock gate tied low again, as synthesis leaves it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] mutation_tie]
    set net [odb::dbNet_create $block mutation_tie_net]
    [$tie findITerm L] connect $net
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $net
    break
  }
}
