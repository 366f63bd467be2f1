# Bad input for scripts/check_floorplan: two register files of the fill buffer on one spot.
# Expected: FAIL on the macros.
set block [ord::get_db_block]
set first ""
foreach inst [$block getInsts] {
  if {[string match u_fill_buf* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    if {$first eq ""} {
      set first $inst
    } else {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[$first getLocation]
      break
    }
  }
}
