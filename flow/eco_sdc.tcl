# Constraints for the ECO, written with the fast corner alone loaded
#
# The port delays count from the register nearest the mean clock arrival (constraints/func.sdc,
# at_mean_arrival). The flow picks that register once, after the tree, on its own estimate of the
# arrivals, and every later stage's written constraints keep its name. Routing moves single
# registers' arrivals by up to about 15 ps while the mean moves by about 2: in the final revision the
# register picked at the tree came out of routing 13.6 ps after the fast corner's mean, so the
# repairs counted input-port hold from 13.6 ps too late. Sign-off picks on the routed layout, each
# corner in a session of its own. This session does the same for the fast corner, where hold binds:
# it loads the fast corner only, the routed layout with its parasitics extracted as sign-off
# extracts them, and the flow's constraints, which pick the register there, and writes them out for
# the ECO with that register named. Setup at the ports, judged at the slow corner from the same
# register, differs from sign-off's by that register's distance from the slow corner's mean.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SDC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SDC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(DCOH_SDC)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)

set channel [open $::env(ECO_SDC_OUT)]
set text [read $channel]
close $channel

# The ECO repairs hold to one margin everywhere (HOLD_SLACK_MARGIN). Inside the block that margin is
# kept for flat timing at the level above; an input port's hold is met against the port's own budget,
# so it may be repaired to the smaller ECO_SDC_PORT_MARGIN. Each input's earliest arrival (-min)
# is raised by the difference, in the constraints' time unit (ps).
set relief [expr {$::env(HOLD_SLACK_MARGIN) - $::env(ECO_SDC_PORT_MARGIN)}]
if {$relief < 0} {
  utl::error FLW 82 "eco_sdc: the port margin $::env(ECO_SDC_PORT_MARGIN) exceeds the hold margin $::env(HOLD_SLACK_MARGIN)"
}
set raised 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^set_input_delay (\S+) (-clock .* -min .*)$} $line -> delay rest]} {
    set line [format "set_input_delay %.4f %s" [expr {$delay + $relief}] $rest]
    incr raised
  }
  lappend lines $line
}
if {$relief > 0 && !$raised} {
  utl::error FLW 83 "eco_sdc: no input delay with -min to raise"
}
set text [join $lines \n]
set channel [open $::env(ECO_SDC_OUT) w]
puts -nonewline $channel $text
close $channel
puts "eco_sdc: $raised earliest input arrivals raised by $relief ps (hold margin $::env(HOLD_SLACK_MARGIN) ps, ports $::env(ECO_SDC_PORT_MARGIN) ps)"

# The reference registers chosen, for the log
set chosen [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $chosen]} {
  utl::error FLW 81 "eco_sdc: the written constraints name no reference register"
}
foreach ref $chosen {
  puts "eco_sdc: $ref"
}
