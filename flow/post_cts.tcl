# After the tree: macro clocks from the register tree, port budgets from the tree, timing repair

source [file join [file dirname [info script]] reports.tcl]
set block [ord::get_db_block]

# leaf nets of each clock's register tree
# Only buffers are followed from the root, so a leaf is never behind a clock gate or an inversion.
proc tree_leaves {root} {
  set leaves {}
  set level [list $root]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          incr flops
        }
      }
      if {$flops} {
        lappend leaves $net
      }
    }
    set level $next
  }
  return $leaves
}

# A macro clock pin loads as much as fifty flops, so each macro gets a buffer of its own at its clock
# pins. The buffer is fed from two levels above the leaf whose driver stands nearest, which clocks the
# macro about one buffer ahead of the flops around it, as its 50 ps of input hold wants.
set joined 0
foreach name [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]] {
  set inst [$block findInst $name]
  set pins {}
  foreach entry $::macro_clock_pins {
    if {[lindex $entry 0] eq $name} {
      lappend pins [$inst findITerm [lindex $entry 1]]
      set root [lindex $entry 2]
    }
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![info exists leaves($root)]} {
    set leaves($root) [tree_leaves [$block findNet $root]]
  }
  set best ""
  set best_distance 1e30
  foreach net $leaves($root) {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 44 "cts: no leaf of the $root tree for $name"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set above [$feed getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    set feed [[[$above getInst] findITerm A] getNet]
  }
  foreach iterm $pins {
    $iterm connect $feed
  }
  set loads [lmap iterm $pins { string cat [$inst getName] / [[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkmacro -net_name clkmacro
  incr joined
}
puts "cts: $joined macros clocked from the register tree"

# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DCOH_SDC)
estimate_parasitics -placement
report_clock_skew

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout}
write_corner_slack $::env(REPORTS_DIR)/4_cts_slack.tsv
write_clock_arrivals $::env(REPORTS_DIR)/4_cts_clock_arrivals.tsv
