# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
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

# The clock that launches the data of a flop, or "" when no flop drives it. The scan flops have only
# QN, so the flop ahead is found through the inverter (or buffers) behind it.
proc data_clock {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      return [clock_port [$cell findITerm CLK]]
    }
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# scan flops by clock, with their places
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 30 "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

set chain_of_clock [dict create clk [list 0 $::env(SCAN_CHAINS_CLK)] hclk [list $::env(SCAN_CHAINS_CLK) $::env(SCAN_CHAINS_HCLK)]]

# Each clock's flops are cut into bands of equal count from south to north. A chain runs east along
# the upper half of its band and back west along the lower half, so both its ends lie near the scan
# pins on the west edge.
set lengths {}
dict for {clock members} $flops {
  lassign [dict get $chain_of_clock $clock] first chains
  set members [lsort -integer -index 2 [lsort -integer -index 1 $members]]
  set total [llength $members]
  for {set band 0} {$band < $chains} {incr band} {
    set from [expr {$total * $band / $chains}]
    set to [expr {$total * ($band + 1) / $chains - 1}]
    set slice [lrange $members $from $to]
    set half [expr {[llength $slice] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $slice $half end]]
    set order [lmap member [concat $upper $lower] { lindex $member 0 }]

    # A chain ends on no synchronizer stage: a flop whose data comes from another clock goes inside.
    # The flop that then takes the end can be a stage of the same synchronizer, so this repeats.
    foreach end {0 end} {
      for {set moved 0} {$moved < [llength $order] - 2} {incr moved} {
        set flop [lindex $order $end]
        if {[data_clock $flop] in [list "" $clock]} break
        set order [lreplace $order $end $end]
        set order [linsert $order 1 $flop]
      }
    }

    set chain [expr {$first + $band}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set ties [lmap iterm [$old getITerms] { $iterm getInst }]
      if {[llength [lsearch -all -inline -not -glob [lmap tie $ties { [$tie getMaster] getName }] TIE*]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    lappend lengths [llength $order]
  }
}
puts "scan: chain lengths $lengths"
