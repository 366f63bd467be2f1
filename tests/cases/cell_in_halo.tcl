# Bad input for scripts/check_floorplan: one standard cell moved against a filter SRAM, inside
# its halo. Expected: FAIL on the halo.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_filter* [$inst getName]]} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [$box xMax] [$box yMin]
    break
  }
}
