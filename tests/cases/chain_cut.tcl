# Bad input for scripts/check_floorplan: the scan input of one flop left open, which cuts its
# chain. Expected: FAIL on the scan chains.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
