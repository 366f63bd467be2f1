# Rows cut around the macros, and taps in every row piece

# The stock tap step drops row pieces that get no tap, which would empty the filter and line-buffer
# channels. We cut the rows ourselves and tap every piece, however short.
set halo $::env(MACRO_HALO)
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
set pitch [ord::microns_to_dbu $::env(TAP_PITCH)]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [expr {[$box xMax] - $tap_width}]
  set site [[$row getSite] getWidth]
  if {$x1 < $x0} continue
  set pieces [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set places [list $x0]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    lappend places [expr {$x0 + ($x1 - $x0) * $piece / $pieces / $site * $site}]
  }
  if {$x1 > $x0} {
    lappend places $x1
  }
  foreach x $places {
    set inst [odb::dbInst_create $block $tap "TAP_[incr count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
puts "taps: $count in [llength [$block getRows]] rows"
