# Final reports by corner, and the static drop fed from the package bumps

source [file join [file dirname [info script]] reports.tcl]

# The stock report reads the extracted parasitics for one corner only, which leaves hold at the fast
# corner a few ps off. Each corner reads them again here.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 70 "final: no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_clock_skew
write_corner_slack $::env(REPORTS_DIR)/6_final_slack.tsv
write_clock_arrivals $::env(REPORTS_DIR)/6_final_clock_arrivals.tsv

# static drop
# Each bump feeds the top straps under its pad, as the package does. The macros draw the power that
# the specification gives them, since their Liberty carries none.
if {![file exists $::env(DCOH_BUMPS)]} {
  utl::error FLW 71 "final: no bump list in $::env(DCOH_BUMPS)"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER_W)
  }
}
set channel [open $::env(DCOH_BUMPS)]
set bumps [split [string trim [read $channel]] \n]
close $channel
set summary [open $::env(REPORTS_DIR)/6_final_drop.tsv w]
puts $summary "net\tbumps\tsupply_v\tworst_drop_mv\tdrop_pct"
foreach {net volts} [list VDD $::env(SUPPLY_VOLTAGE) VSS 0.0] {
  set sources $::env(REPORTS_DIR)/6_final_$net.vsrc
  set vsrc [open $sources w]
  set count 0
  foreach line $bumps {
    lassign $line bump_net x y size
    if {$bump_net ne $net} continue
    puts $vsrc "$x, $y, $size, $volts"
    incr count
  }
  close $vsrc
  set voltages $::env(REPORTS_DIR)/6_final_$net.voltage.csv
  analyze_power_grid -net $net -corner [lindex $::env(CORNERS) 0] -vsrc $sources -voltage_file $voltages \
    -error_file $::env(REPORTS_DIR)/6_final_$net.grid.rpt

  # worst instance pin against its rail
  set worst 0.0
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict [string trim $value]]} continue
    set worst [expr {max($worst, abs([string trim $value] - $volts))}]
  }
  close $channel
  puts $summary [format "%s\t%d\t%.3f\t%.2f\t%.2f" $net $count $::env(SUPPLY_VOLTAGE) \
                   [expr {1000 * $worst}] [expr {100 * $worst / $::env(SUPPLY_VOLTAGE)}]]
}
close $summary
