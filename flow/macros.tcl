# Macro placement: the filter row low in the core, the line buffers at the north corners

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# macros by master and hierarchy
set filter_srams {}
set fill_regfiles {}
set response_regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [string match u_filter* $name]} {
    lappend filter_srams $name
  } elseif {$master eq "fakeregfile_64x64" && [string match u_fill_buf* $name]} {
    lappend fill_regfiles $name
  } elseif {$master eq "fakeregfile_64x64" && [string match u_rsp_buf* $name]} {
    lappend response_regfiles $name
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    utl::error FLW 10 "macros: $name ($master) belongs to no planned group"
  }
}
foreach {group count} [list filter_srams 8 fill_regfiles 8 response_regfiles 8] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 11 "macros: found [llength [set $group]] $group, planned $count"
  }
}
# Names sort by their indexes: the filter's bank 0 first, each line buffer from data bit 0 up.
set filter_srams [lsort -dictionary $filter_srams]
set fill_regfiles [lsort -dictionary $fill_regfiles]
set response_regfiles [lsort -dictionary $response_regfiles]

set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
set halo $::env(MACRO_HALO)

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc put {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Filter channels hold each pair's bank logic (read registers, SEC-DED, compare and merge), so their
# width follows the filter's cell area at the planned channel density, plus a halo on each side.
set filter_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_filter.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    set master [$inst getMaster]
    set filter_area [expr {$filter_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set channel [expr {$filter_area / (4 * $sram_height * $::env(FILTER_CHANNEL_DENSITY)) + 2 * $halo}]
set channel [expr {max($channel, $::env(FILTER_CHANNEL_MIN))}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {4 * $pair_width}]
puts [format "macros: filter cells %.0f um2, channel %.2f um, row %.2f um" $filter_area $channel $row_width]
if {$row_width > $core_x1 - $core_x0 - 20} {
  utl::error FLW 12 "macros: the filter row ($row_width um) leaves no room at its ends"
}

# Filter row: four facing pairs, MY on the west with its pins east and R0 on the east, bank 0 in the
# west half. It stands on the south band that holds the fabric port registers.
set row_x0 [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $site_width]
set row_y0 [snap [expr {$core_y0 + $::env(FILTER_SOUTH_BAND)}] $row_height]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_x0 + $pair * $pair_width}]
  put [lindex $filter_srams [expr {2 * $pair}]] $x $row_y0 MY
  put [lindex $filter_srams [expr {2 * $pair + 1}]] [expr {$x + $sram_width + $channel}] $row_y0 R0
}

# Line buffers: two rows of two facing pairs at each north corner, below the strip of link data
# registers. A channel serves the four register files beside it, data bits 0 to 255 in the west
# channel of the block and 256 to 511 in the east one.
set line_channel [snap $::env(LINE_BUFFER_CHANNEL) $site_width]
set block_width [expr {4 * $regfile_width + 2 * $line_channel}]
# Each row of the block starts on a standard-cell row, so the two rows stand a fraction of a row apart.
set regfile_pitch [expr {ceil($regfile_height / $row_height - 1e-6) * $row_height}]
set block_top [snap [expr {$core_y1 - $::env(LINK_STRIP)}] $row_height]
set block_y0 [expr {$block_top - $regfile_pitch - $regfile_height}]
set block_y0 [snap $block_y0 $row_height]
foreach {group block_x0} [list $response_regfiles $core_x0 $fill_regfiles [snap [expr {$core_x1 - $block_width}] $site_width]] {
  for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index / 2}]
    set upper [expr {$index % 2 == 0}]
    set x [expr {$block_x0 + $column * $regfile_width + ($column / 2 + ($column % 2)) * $line_channel}]
    set y [expr {$upper ? $block_y0 + $regfile_pitch : $block_y0}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    put [lindex $group $index] $x $y $orientation
  }
}
