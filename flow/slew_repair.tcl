# Slew repair on the routed ECO database, timed on parasitics extracted from its own wires

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_clean.tcl]

# routed ECO design, both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLEW_INPUT_DB)
read_sdc $::env(SLEW_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics for each corner: SLEW_SPEF, or CORNER.spef files of the same layout in SLEW_SPEF_DIR
foreach corner $::env(CORNERS) {
  set spef $::env(SLEW_SPEF)
  if {[env_var_exists_and_non_empty SLEW_SPEF_DIR]} {
    set spef $::env(SLEW_SPEF_DIR)/$corner.spef
  }
  puts "slew: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_corner_slack $::env(REPORTS_DIR)/8_slew_before_slack.tsv

# Pins over their slew limit in any corner, as the timer names them
proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins [dict create]
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  dict keys $pins
}

# Parasitics of the wires as they now stand, by the extraction rules with the platform's via
# resistance, which the technology LEF leaves at zero. The cut layers get their own values back
# afterwards, so the final report extracts as in every other stage.
proc extract_again {spef} {
  set tech [ord::get_db_tech]
  set saved {}
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      set layer [$tech findLayer $cut]
      lappend saved $layer [$layer getResistance]
      $layer setResistance [expr {1000.0 * $kohm}]
    }
  }
  close $channel
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {layer ohms} $saved {
    $layer setResistance $ohms
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# clock wires as they stand
set clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set clock_wires [$net getName] [[$net getWire] getLength]
  }
}

set over [slew_violators]
puts "slew: [llength $over] pins over their limit"

# Each round repairs on the wires of the last and routes what it changed. A second round is for a
# net that the router again takes a long way round.
set rounds 0
set changed 0
while {[llength $over] && $rounds < 3} {
  incr rounds
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Registers, clock gates and clock buffers stay as they are, as in the ECO, so the clock arrivals
  # that its hold repair was judged by do not move.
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

  # The driver of a slow net gets a buffer beside it. The repair would otherwise buffer along its
  # own straight estimate of the wire, near the loads, and leave the driver on the long routed wire
  # (a register, which is locked, cannot grow either).
  set slow [dict create]
  foreach name $over {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] isBlock]} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set slow [get_full_name $net] [list $net $inst]
  }
  dict for {name found} $slow {
    lassign $found net inst
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell $::env(SLEW_DRIVER_BUFFER) \
      -location $location -buffer_name slew_driver -net_name slew_driver]]
    puts "slew: $name, [$buffer getName] beside [$inst getName] at\
      [lmap dbu [$buffer getLocation] {ord::dbu_to_microns $dbu}]"
  }

  repair_design_helper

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

  # nets at new, resized or moved cells
  set touched [dict create]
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
  puts "slew: round $rounds, [dict size $touched] nets to route again"
  if {![dict size $touched]} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }

  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Overflow is left to the detailed router. Clearing it in the global route takes up the wires of
  # nets around the congestion, clock nets among them, and a clock net routed again moves the
  # arrivals that the ECO judged hold by.
  global_route -end_incremental -allow_congestion -congestion_iterations 0 \
    -congestion_report_file $::env(REPORTS_DIR)/8_slew_congestion_$rounds.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/8_slew_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  route_until_clean $::env(REPORTS_DIR)/8_slew_route_drc.rpt $route_args slew

  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_again $::env(RESULTS_DIR)/8_slew.spef
  set over [slew_violators]
  puts "slew: round $rounds left [llength $over] pins over their limit: [lrange $over 0 9]"
}
puts "slew: $changed changes to cells in $rounds rounds"
set moved {}
dict for {name length} $clock_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire getLength] != $length} {
    lappend moved $name
  }
}
puts "slew: [llength $moved] clock nets with other wires: [lsort $moved]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_placement
if {![design_is_routed]} {
  utl::error FLW 82 "slew: the design has unrouted nets"
}

# The final report of this variant starts from these.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
