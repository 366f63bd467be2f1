# Bad input for scripts/check_floorplan: the west SRAM of the first filter pair turned to R0,
# so its pins face away from its channel. Expected: FAIL on the filter row.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[0\\?\]\.g_sram\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
