# Bad input for scripts/check_floorplan: one cell's VDD pin left off the supply.
# Expected: FAIL on the supply pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
