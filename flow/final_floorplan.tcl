# Final revision's floorplan: the base floorplan database with the final netlist in place of its own

# We start from the base revision's saved floorplan rather than building one again, so the die, rows,
# tracks, pin shapes, macro places, taps and power grid are the base's, object for object. Only the
# unplaced standard cells and the signal nets are replaced. A floorplan DEF would not serve: read
# into the final netlist, it drops the taps and the supply nets, and the macro script would size the
# filter channels again from the final netlist's cell area.
read_db $::env(BASE_FLOORPLAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# final netlist, as written by flow/netlist_list.tcl
set ports [dict create]
set macros [dict create]
set cells {}
set nets {}
set channel [open $::env(NETLIST_LIST)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    port { dict set ports [lindex $line 1] [lindex $line 2] }
    macro { dict set macros [lindex $line 1] [lindex $line 2] }
    cell { lappend cells [lrange $line 1 end] }
    net { lappend nets [lrange $line 1 end] }
    default { utl::error FLW 90 "final floorplan: unknown line in $::env(NETLIST_LIST): [string range $line 0 80]" }
  }
}
close $channel
if {![llength $cells] || ![llength $nets]} {
  utl::error FLW 91 "final floorplan: no cells or nets in $::env(NETLIST_LIST)"
}

# Pins and macros are frozen, so the final netlist must have exactly the base's ports and macros.
set mismatches 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  if {![dict exists $ports $name]} {
    puts "final floorplan: port $name of the base is not in the final netlist"
    incr mismatches
  } elseif {[dict get $ports $name] ne [$bterm getIoType]} {
    puts "final floorplan: port $name is [dict get $ports $name] in the final netlist, [$bterm getIoType] in the base"
    incr mismatches
  }
}
dict for {name direction} $ports {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "final floorplan: port $name of the final netlist has no pin in the base floorplan"
    incr mismatches
  }
}
set kept_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr kept_macros
  set name [$inst getName]
  if {![dict exists $macros $name] || [dict get $macros $name] ne [[$inst getMaster] getName]} {
    puts "final floorplan: macro $name ([[$inst getMaster] getName]) of the base is not in the final netlist"
    incr mismatches
  }
}
if {$kept_macros != [dict size $macros]} {
  puts "final floorplan: the base has $kept_macros macros, the final netlist [dict size $macros]"
  incr mismatches
}
if {$mismatches} {
  utl::error FLW 92 "final floorplan: $mismatches differences in ports or macros from the base floorplan"
}

# Base netlist out. The floorplan has placed only macros and taps, so every unplaced cell is the
# netlist's. Pins are taken off their nets first, since a destroyed net takes its pins with it.
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isPlaced]} continue
  odb::dbInst_destroy $inst
  incr removed_cells
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      utl::error FLW 93 "final floorplan: placed cell [$inst getName] is wired to a signal net"
    }
  }
}

# final netlist in
set masters [dict create]
foreach cell $cells {
  lassign $cell name master_name source dont_touch
  if {![dict exists $masters $master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 94 "final floorplan: no master $master_name for $name"
    }
    dict set masters $master_name $master
  }
  set inst [odb::dbInst_create $block [dict get $masters $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 95 "final floorplan: cell $name clashes with a name of the base floorplan"
  }
  $inst setSourceType $source
  if {$dont_touch} {
    $inst setDoNotTouch 1
  }
}
set connections 0
foreach entry $nets {
  lassign $entry name type dont_touch pins net_ports
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach {inst_name pin} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      utl::error FLW 96 "final floorplan: net $name names $inst_name/$pin, which the design lacks"
    }
    $iterm connect $net
    incr connections
  }
  foreach port $net_ports {
    [$block findBTerm $port] connect $net
  }
  if {$dont_touch} {
    $net setDoNotTouch 1
  }
}

# supplies of the new cells, by the grid's own global connections
global_connect
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} {
    utl::error FLW 97 "final floorplan: pin [$bterm getName] is on no net"
  }
}
if {$unsupplied} {
  utl::error FLW 98 "final floorplan: $unsupplied supply pins are on no net"
}

puts "final floorplan: $removed_cells cells and $removed_nets nets of the base out,\
  [llength $cells] cells and [llength $nets] nets ($connections cell pins) in, $signal_ports pins and $kept_macros macros kept"
write_db $::env(RESULTS_DIR)/2_floorplan.odb
