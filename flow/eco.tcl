# ECO on the routed design: repair on extracted parasitics, reroute what changed, fill again

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_clean.tcl]

# routed design, both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed design for each corner: ECO_SPEF, extracted as sign-off extracts, or
# files of the same layout named by corner in ECO_SPEF_DIR.
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF)
  if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    set spef $::env(ECO_SPEF_DIR)/$corner.spef
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
write_corner_slack $::env(REPORTS_DIR)/7_eco_before_slack.tsv

# cells as they stand
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Registers, clock gates and clock buffers are locked through the repair. It would otherwise move or
# resize some of them to make room, and their clock nets, routed again after it, would move the
# arrivals that it had judged hold by.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
      break
    }
  }
}

repair_design_helper
repair_timing_helper

# Only new and resized cells may move in legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net at a new, resized or moved cell are taken up, so the router lays them again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# A clock net routed again after the repair moves the arrivals that the repair judged hold by.
set clock_nets [lmap net [dict values $touched] {
  expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}
}]
puts "eco: [llength $clock_nets] clock nets to route again: [lsort $clock_nets]"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

if {[dict size $touched]} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args

  route_until_clean $::env(REPORTS_DIR)/7_eco_route_drc.rpt $route_args eco
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 80 "eco: the design has unrouted nets"
}

# The final report of the ECO variant starts from these.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_def $::env(RESULTS_DIR)/7_eco.def
