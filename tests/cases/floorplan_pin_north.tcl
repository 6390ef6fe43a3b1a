# level nst_slice
# one slice pin moved to the north edge
set block [ord::get_db_block]
set bterm [$block findBTerm burst_credit]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 20016 [expr {$top - 84}] 20040 $top
$pin setPlacementStatus PLACED
