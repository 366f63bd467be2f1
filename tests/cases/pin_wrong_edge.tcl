# Bad input for scripts/check_floorplan: one bit of the link's receive data moved to the south
# edge. Expected: FAIL on the lnk_rx_* pins.
set block [ord::get_db_block]
set bterm [$block findBTerm {lnk_rx_data[0]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [$box xMin] 0 [$box xMax] $height
$pin setPlacementStatus PLACED
