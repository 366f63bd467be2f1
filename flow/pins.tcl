# Pin placement by interface, edge and bit order

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set die_xc [expr {($die_x0 + $die_x1) / 2.0}]

# Ports of one group in bit order: scalars as named, buses from bit 0 up.
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set bus {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {[scan $port {%[^[][%d]} base index] == 2 && $base eq $name} {
        lappend bus [list $index $port]
      }
    }
    if {![llength $bus]} {
      utl::error FLW 1 "pins: no port $name"
    }
    foreach entry [lsort -integer -index 0 $bus] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spreads pins evenly over a span of an edge, each on a routing track of its layer.
proc place_group {names edge layer from to} {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set bits [port_bits $names]
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  }
  set count [llength $bits]
  set first [expr {int(ceil(($from - $origin) / $pitch))}]
  set last [expr {int(floor(($to - $origin) / $pitch))}]
  set step [expr {($last - $first) / $count}]
  if {$step < 2} {
    utl::error FLW 2 "pins: $count pins of [lindex $names 0] do not fit between $from and $to on $layer"
  }
  set track [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
  foreach bit $bits {
    set along [expr {$origin + $track * $pitch}]
    switch $edge {
      north { set location [list $along $die_y1] }
      south { set location [list $along $die_y0] }
      west { set location [list $die_x0 $along] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr track $step
  }
}

set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set south_band $::env(FILTER_SOUTH_BAND)
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set sram [[ord::get_db] findMaster fakeram_256x128]
set block_width [expr {4 * [ord::dbu_to_microns [$regfile getWidth]] + 2 * $::env(LINE_BUFFER_CHANNEL)}]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# North edge, host link. The data pins stand over the register-file block that they serve, the
# headers, valids and credits between them over the north centre.
set north_layer M5
place_group {lnk_tx_data} north $north_layer $die_x0 [expr {$die_x0 + $block_width + 12}]
place_group {lnk_tx_data_valid lnk_tx_hdr_valid lnk_tx_hdr_vc lnk_tx_hdr lnk_tx_credit_req
  lnk_tx_credit_rsp lnk_tx_credit_dat} north $north_layer [expr {$die_x0 + $block_width + 14}] [expr {$die_xc - 1}]
place_group {lnk_rx_hdr_valid lnk_rx_hdr_vc lnk_rx_hdr lnk_rx_data_valid lnk_rx_credit_snp lnk_rx_credit_rsp
  lnk_rx_credit_dat} north $north_layer [expr {$die_xc + 1}] [expr {$die_x1 - $block_width - 14}]
place_group {lnk_rx_data} north $north_layer [expr {$die_x1 - $block_width - 12}] $die_x1

# South edge, L2 fabric. The data pins lie below the register-file block that the line goes to or
# comes from, so the 512-bit paths run straight over the filter row's outer pairs.
set south_layer M5
place_group {l2_rx_data} south $south_layer $die_x0 [expr {$die_x0 + $block_width + 12}]
place_group {l2_rx_valid l2_rx_ready l2_rx_hdr} south $south_layer [expr {$die_x0 + $block_width + 14}] [expr {$die_xc - 1}]
place_group {l2_tx_valid l2_tx_ready l2_tx_hdr l2_req_credit} south $south_layer [expr {$die_xc + 1}] [expr {$die_x1 - $block_width - 14}]
place_group {l2_tx_data} south $south_layer [expr {$die_x1 - $block_width - 12}] $die_x1

# West edge beside the filter band's west end: test, reset and clock pins low, AHB above them.
set west_layer M4
set west_y0 [expr {$core_y0 + $south_band}]
set west_y1 [expr {$west_y0 + $sram_height}]
set west_mid [expr {$west_y0 + 30.0}]
place_group {scan_in scan_out scan_en scan_mode rst_n clk} west $west_layer $west_y0 $west_mid
place_group {hclk hresetn hsel htrans hwrite hsize hready haddr hwdata hreadyout hresp hrdata} west $west_layer \
  [expr {$west_mid + 1}] $west_y1
