# Clock tree preparation: scan checks, clock wire model, macro clock pins off the tree

set block [ord::get_db_block]

# scan chains stitched
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  # Repair may drive a scan output through buffers or a pair of inverters.
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  }
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 40 "cts: [$bterm getName] is not driven by a scan flop"
  }
  # A chain that ends on a synchronizer's first stage would carry a metastable value to the tester.
  if {[string match *meta* [[$driver getInst] getName]]} {
    utl::error FLW 41 "cts: chain [$bterm getName] ends on synchronizer stage [[$driver getInst] getName]"
  }
  incr chains
}
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$chains != $::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK) || $open_inputs} {
  utl::error FLW 42 "cts: $chains scan chains, $open_inputs scan flops with an open SI"
}

# scan_en buffer tree
set widest 0
set depth 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts [format "cts: scan_en tree %d levels, widest net %d loads" $depth $widest]
if {$widest > $::env(SCAN_ENABLE_MAX_FANOUT)} {
  utl::error FLW 43 "cts: scan_en has a net with $widest loads, over $::env(SCAN_ENABLE_MAX_FANOUT)"
}

# port buffers
# Stitching after placement puts each scan output straight on its last flop's output, which also
# feeds logic, so the port has no buffer of its own. Every switching port without one gets a buffer
# at its pin: an output alone moves behind it, and an input's loads move behind it. The repairs
# would remove them again as buffers that gain nothing, so they are kept from being touched.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {![llength $iterms] || [llength [$net getBTerms]] != 1} continue
  set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
  if {[llength $masters] == 1 && [regexp {^(BUF|TIE)} [lindex $masters 0]]} continue
  if {[$net getSigType] eq "CLOCK" || [$bterm getName] in {clk hclk}} continue

  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_net_$added"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "cts: $added port buffers added"

# Clock wires are estimated on M5, which carries the tree's trunks, in place of the platform's
# average of all layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder would give the SRAMs a macro tree of their own and clock them well before their
# flops. Their clock pins come off the tree here and go onto its leaves once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"
