# Ports, cells and signal nets of a floorplan database, one Tcl list a line

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set channel [open $::env(NETLIST_LIST) w]

foreach bterm [$block getBTerms] {
  puts $channel [list port [$bterm getName] [$bterm getIoType]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "cell"}]
  puts $channel [list $kind [$inst getName] [$master getName] [$inst getSourceType] [$inst isDoNotTouch]]
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  puts $channel [list net [$net getName] [$net getSigType] [$net isDoNotTouch] $pins $ports]
}
close $channel

puts "netlist: [llength [$block getInsts]] cells, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
