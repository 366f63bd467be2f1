# Bad input for scripts/check_floorplan: the VDD straps on M7 and the vias to them taken out, which
# parts the grid below M7 from the M8/M9 mesh. Expected: FAIL on the VDD grid.
set net [[ord::get_db_block] findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$box getTechLayer] getName]]
    }
    if {"M7" in $layers} {
      odb::dbSBox_destroy $box
    }
  }
}
