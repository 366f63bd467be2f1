# Placed design and flow settings against the floorplan and scan targets (run by scripts/check_floorplan)

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS: $what"
  } else {
    puts "FAIL: $what"
    incr failures
  }
}

# flow settings
set settings [dict create]
set channel [open $::env(FLOW_CONFIG)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO FILTER_CHANNEL_MIN SCAN_CHAINS_CLK SCAN_CHAINS_HCLK} {
  if {![dict exists $settings $name]} {
    puts "FAIL: $::env(FLOW_CONFIG) sets no $name"
    exit 2
  }
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(DEF_FILE)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  ord::dbu_to_microns $value
}
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_xc [expr {($die_x0 + $die_x1) / 2}]
set core [$block getCoreArea]

# routing layers: signals on M2 to M7, M8 and M9 for supply alone
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] (M2 to M7)"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "no signal wire or pin above M7 [lrange $high 0 4]"
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set mesh [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict exists $mesh M8] && [dict exists $mesh M9]}] "supply mesh on M8 and M9 ([lsort [dict keys $mesh]])"

# supplies: every instance on VDD and VSS
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open] == 0}] "every supply pin on its net ([llength $open] open) [lrange $open 0 2]"

# supply grid: every shape of each supply joined to its pins on M9
# The platform gives M8 and M9 no resistance, which the grid check needs, so they get the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
  verdict $joined "$net grid joined from its M9 pins to every rail and macro pin"
}

# pins: side, layer and bit order of each interface
proc port_group {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}
proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]
}
set rules [list \
  "lnk_tx_*" north M5 west \
  "lnk_rx_*" north M5 east \
  "l2_rx_*" south M5 west \
  "l2_tx_*" south M5 east \
  "l2_req_credit" south M5 east \
  "h*" west M4 any \
  "clk" west M4 any \
  "rst_n" west M4 any \
  "scan_*" west M4 any]
foreach {pattern side layer half} $rules {
  set wrong {}
  set bits [dict create]
  set ports [port_group $pattern]
  foreach bterm $ports {
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    lassign [pin_place $bterm] x y on
    set edge [expr {abs($y - $die_y1) < 0.5 ? "north" : abs($y - $die_y0) < 0.5 ? "south" : abs($x - $die_x0) < 0.5 ? "west" : abs($x - $die_x1) < 0.5 ? "east" : "inside"}]
    if {$edge ne $side || $on ne $layer || ($half eq "west" && $x > $die_xc) || ($half eq "east" && $x < $die_xc)} {
      lappend wrong "[$bterm getName] $edge $on"
    }
    if {[scan [$bterm getName] {%[^[][%d]} base index] == 2} {
      dict lappend bits $base [list $index [expr {$side eq "west" ? $y : $x}]]
    }
  }
  dict for {base places} $bits {
    set along [lmap place [lsort -integer -index 0 $places] { lindex $place 1 }]
    if {$along ne [lsort -real $along]} {
      lappend wrong "$base out of bit order"
    }
  }
  verdict [expr {[llength $ports] > 0 && [llength $wrong] == 0}] "[llength $ports] pins of $pattern on the $side edge, $layer, $half half, in bit order [lrange $wrong 0 3]"
}

# macros: legal, oriented, in their regions
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $macros] == 24 && [llength $illegal] == 0}] "[llength $macros] macros inside the core, on the grid, fixed, apart [lrange $illegal 0 2]"

proc group {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found [list [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [$inst getOrient] [$inst getName] $inst]
    }
  }
  lsort -real -index 0 $found
}
set srams [group u_filter*]
set problems {}
set row_y [lindex $srams 0 1]
set index 0
foreach sram $srams {
  lassign $sram x y orient name
  set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {abs($y - $row_y) > 0.001} {
    lappend problems "$name out of the row"
  }
  if {$orient ne $wanted} {
    lappend problems "$name $orient, not $wanted"
  }
  if {($index < 4) != [regexp {g_bank\\?\[0\\?\]} $name]} {
    lappend problems "$name in the wrong half"
  }
  incr index
}
for {set pair 0} {$pair < 4 && [llength $srams] == 8} {incr pair} {
  set left [lindex $srams [expr {2 * $pair}] 4]
  set right [lindex $srams [expr {2 * $pair + 1}] 4]
  set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {$gap < [dict get $settings FILTER_CHANNEL_MIN]} {
    lappend problems "channel $pair of $gap um"
  }
}
verdict [expr {[llength $srams] == 8 && [llength $problems] == 0}] "filter row of four facing pairs, MY then R0, bank 0 west [lrange $problems 0 3]"

foreach {pattern corner} {u_rsp_buf* north-west u_fill_buf* north-east} {
  set files [group $pattern]
  set problems {}
  set columns [lsort -real -unique [lmap file $files { lindex $file 0 }]]
  foreach file $files {
    lassign $file x y orient name inst
    set column [lsearch -real $columns $x]
    set wanted [expr {$column % 2 == 0 ? "MY" : "R0"}]
    if {$orient ne $wanted} {
      lappend problems "$name $orient, not $wanted"
    }
    set box [$inst getBBox]
    if {($corner eq "north-west" && $x > $die_xc) || ($corner eq "north-east" && $x < $die_xc) || [um [$box yMin]] < $row_y + 84} {
      lappend problems "$name outside the $corner corner"
    }
  }
  verdict [expr {[llength $files] == 8 && [llength $columns] == 4 && [llength $problems] == 0}] \
    "$pattern in two rows of facing pairs at the $corner corner [lrange $problems 0 3]"
}

# keep-outs: no row and no cell within the halo of a macro
set halo [ord::microns_to_dbu [dict get $settings MACRO_HALO]]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend intruders "[$row getName] at [$inst getName]"
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "BLOCK"} continue
  set c [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$c xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$c xMax] &&
        [$c yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$c yMax]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "halo of [dict get $settings MACRO_HALO] um kept free of rows and cells [lrange $intruders 0 2]"

# scan chains from each scan_in to its scan_out
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
# The flop or port that drives a net, back through buffers and inverters that repair may have put in.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
set chains [expr {[dict get $settings SCAN_CHAINS_CLK] + [dict get $settings SCAN_CHAINS_HCLK]}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set next [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source ne ""} {
      dict set next [$source getName] $inst
    }
  }
}
set problems {}
set lengths {}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set wanted [expr {$chain < [dict get $settings SCAN_CHAINS_CLK] ? "clk" : "hclk"}]
  set tail [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set stage "scan_in\[$chain\]"
  set length 0
  set last ""
  while {[dict exists $next $stage] && $length <= $scan_flops} {
    set flop [dict get $next $stage]
    if {[clock_port [$flop findITerm CLK]] ne $wanted} {
      lappend problems "chain $chain leaves $wanted at [$flop getName]"
      break
    }
    incr length
    set last $flop
    set stage [$flop getName]
  }
  if {$last eq "" || $tail ne $last} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne ""} {
    # no chain ends on a flop whose data comes from the other clock
    set driver [source_of [[$last findITerm D] getNet]]
    # A port register's data comes from a pin, not from a flop.
    if {[string match *dbInst* $driver] && [$driver findITerm CLK] ne "NULL" && [clock_port [$driver findITerm CLK]] ni [list "" $wanted]} {
      lappend problems "chain $chain ends on synchronizer [$last getName]"
    }
  }
  lappend lengths $length
  incr chained $length
}
set clk_lengths [lrange $lengths 0 [expr {[dict get $settings SCAN_CHAINS_CLK] - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 2} {
  lappend problems "clk chains differ by $spread flops"
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops on chains"
}
verdict [expr {[llength $problems] == 0}] "$chains chains ($lengths) hold all $scan_flops scan flops, one clock each [lrange $problems 0 3]"

if {$failures} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS"
