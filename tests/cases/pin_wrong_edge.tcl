# Bad input for scripts/check_floorplan: one bit of the link's receive data moved to the south
# edge. Expected: FAIL on the lnk_rx_* pins.
set block [ord::get_db_block]
set bterm [$block findBTerm {lnk_rx_data[0]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
# The box goes with its pin, so its edges are read first.
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x0 0 $x1 $height
$pin setPlacementStatus PLACED
