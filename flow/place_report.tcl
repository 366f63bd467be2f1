# Placement review: slack, density by floorplan region, global-route congestion and macro pin escape

set platform $::env(PLATFORM_DIR)
foreach vt {L SL} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ODB_FILE)
read_sdc $::env(DCOH_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_FILE) w]
proc say {text} {
  upvar out out
  puts $out $text
  puts $text
}

# slack at the slow corner, placement wires
say [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_FILE).paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORT_FILE).paths

# regions of the plan, from the macros' places
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set filter {}
set response {}
set fill {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  switch -glob $name {
    u_filter* { lappend filter $rect }
    u_rsp_buf* { lappend response $rect }
    u_fill_buf* { lappend fill $rect }
  }
}
proc extent {rects} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach rect $rects {
    lassign $rect a b c d
    set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
  }
  list $x0 $y0 $x1 $y1
}
lassign [extent $filter] row_x0 row_y0 row_x1 row_y1
lassign [extent $response] west_x0 west_y0 west_x1 west_y1
lassign [extent $fill] east_x0 east_y0 east_x1 east_y1

set regions [list \
  "north centre" [list [list $west_x1 $row_y1 $east_x0 $core_y1]] \
  "snoop-response block and strip" [list [list $core_x0 $west_y0 $west_x1 $core_y1]] \
  "fill block and strip" [list [list $east_x0 $east_y0 $core_x1 $core_y1]] \
  "west end of the filter band" [list [list $core_x0 $row_y0 $row_x0 $west_y0] [list $row_x0 $row_y1 $west_x1 $west_y0]] \
  "east end of the filter band" [list [list $row_x1 $row_y0 $core_x1 $east_y0] [list $east_x0 $row_y1 $row_x1 $east_y0]] \
  "south band" [list [list $core_x0 $core_y0 $core_x1 $row_y0]]]
set filter_sorted [lsort -real -index 0 $filter]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [lindex $filter_sorted [expr {2 * $pair}]]
  set right [lindex $filter_sorted [expr {2 * $pair + 1}]]
  lappend channels [list [lindex $left 2] $row_y0 [lindex $right 0] $row_y1]
}
lappend regions "filter channels" $channels

# Free area is the region less the macros in it; cells count by their centres, with the units of
# their names.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}
set macros [concat $filter $response $fill]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$inst getName]
  set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix] ? $prefix : "top"}]
  if {[string match TAP* $name]} continue
  lassign [$inst getLocation] x y
  set w [ord::dbu_to_microns [$master getWidth]]
  set h [ord::dbu_to_microns [$master getHeight]]
  lappend cells [list [expr {[ord::dbu_to_microns $x] + $w / 2}] [expr {[ord::dbu_to_microns $y] + $h / 2}] [expr {$w * $h}] $unit]
}
say ""
say [format "%-34s %9s %9s %8s  %s" region "free um2" "cell um2" density "largest units (um2)"]
foreach {region rects} $regions {
  set free 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
      set free [expr {$free - [overlap $rect $macro]}]
    }
  }
  set used 0.0
  set units [dict create]
  foreach cell $cells {
    lassign $cell cx cy area unit
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set used [expr {$used + $area}]
        if {![dict exists $units $unit]} {
          dict set units $unit 0.0
        }
        dict set units $unit [expr {[dict get $units $unit] + $area}]
        break
      }
    }
  }
  set ranked [lrange [lsort -real -decreasing -stride 2 -index 1 $units] 0 7]
  set listed [join [lmap {unit area} $ranked { format "%s %.0f" $unit $area }] ", "]
  say [format "%-34s %9.0f %9.0f %7.1f%%  %s" $region $free $used [expr {$free > 0 ? 100 * $used / $free : 0}] $listed]
}

# Global route of the placement, with the routing stage's layer adjustments and then with a fifth of
# each layer's tracks taken away besides, so that the places that would crowd first show up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
say ""
say "global route at the routing stage's adjustments: see GRT-9010 in the log"
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer [expr {min(0.95, $adjustment + 0.2)}]
}
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE).congestion

# Pin escape: the congested boxes that touch the strip beside each macro's pin edge.
set boxes {}
if {[file exists $::env(REPORT_FILE).congestion]} {
  set channel [open $::env(REPORT_FILE).congestion]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> a b c d]} {
      lappend boxes [list $a $b $c $d]
    }
  }
  close $channel
}
say [format "congested boxes with a fifth fewer tracks: %d" [llength $boxes]]
say ""
say [format "%-34s %s" region "congested boxes"]
foreach {region rects} $regions {
  set hits 0
  foreach congested $boxes {
    foreach rect $rects {
      if {[overlap $rect $congested] > 0} {
        incr hits
        break
      }
    }
  }
  say [format "%-34s %d" $region $hits]
}
say ""
say [format "%-48s %6s %6s %10s" macro edge pins congested]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
  set edge [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set strip [expr {$edge eq "east" ? [list $x1 $y0 [expr {$x1 + 3}] $y1] : [list [expr {$x0 - 3}] $y0 $x0 $y1]}]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  set hits 0
  foreach congested $boxes {
    if {[overlap $strip $congested] > 0} {
      incr hits
    }
  }
  say [format "%-48s %6s %6d %10d" [$inst getName] $edge $pins $hits]
}
close $out
