# Timing and clock reports by corner, shared by the clock tree, final and ECO stages

# Worst and total negative slack of one corner and side (max or min), with the failing endpoint count.
proc corner_slack {corner side} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

# One line per corner and side, to the log and to a file.
proc write_corner_slack {file} {
  set channel [open $file w]
  puts $channel "corner\tcheck\twns_ps\ttns_ps\tfailing"
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total failing
      set line [format "%s\t%s\t%.1f\t%.1f\t%d" $corner $check $worst $total $failing]
      puts $channel $line
      puts "slack: $line"
    }
  }
  close $channel
}

# The database escapes the brackets of flattened names, and the timer does not.
proc plain_name {name} {
  string map {\\ ""} $name
}

# Register instances that a port reaches, or is driven from, through logic alone. Enables held by
# case analysis at sign-off (scan_en, scan_mode) and the clock ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [plain_name [get_full_name $cell]] 1
  }
  set found [dict create]
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clocks || $name in {scan_en scan_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set level [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $level]} {incr depth} {
      set next {}
      foreach net $level {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$output != [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[dict exists $registers [plain_name [$inst getName]]]} {
            dict set found [plain_name [$inst getName]] 1
            continue
          }
          foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            if {$output ? [$pin isInputSignal] : [$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set level $next
    }
  }
  return $found
}

# Latency of each rising-edge register's clock pin at every corner, midway between early and late, as
# the port budgets count it. The last column marks port registers (1) and macros (2), which are no
# sinks of the tree for the mean. Every clock of the design rises at time zero, so the arrival is the
# latency.
proc write_clock_arrivals {file} {
  set ports [port_registers]
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [plain_name [$inst getName]] 1
    }
  }
  set channel [open $file w]
  puts $channel "corner\tclock\tperiod_ps\tpin\tarrival_ps\tport"
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set period [get_property $clock period]
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set instance [plain_name [get_full_name $cell]]
      if {[get_property $cell is_clock_gate]} continue
      set port [expr {[dict exists $macros $instance] ? 2 : [dict exists $ports $instance]}]
      foreach corner $::env(CORNERS) {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          utl::error FLW 60 "clock arrivals: no arrival of $name at [get_full_name $pin] in $corner"
        }
        puts $channel [format "%s\t%s\t%.1f\t%s\t%.2f\t%d" $corner $name $period [get_full_name $pin] \
                         [expr {($early + $late) / 2.0}] $port]
      }
    }
  }
  close $channel
  puts "clock arrivals: [dict size $ports] port registers, written to $file"
}
