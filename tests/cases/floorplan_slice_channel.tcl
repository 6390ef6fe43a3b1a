# level nst_top
# the west slices moved 6 um west, so that the channel between the columns is 16 um
foreach name {u_slice0 u_slice3} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 6000}] $y
}
