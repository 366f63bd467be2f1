# Parasitics of a routed layout, extracted from its DEF as sign-off extracts them

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, which would leave every via at 0 ohm. Each
# cut takes the platform's value from setRC.tcl, which is in kohm.
set tech [ord::get_db_tech]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    set ohms [expr {1000.0 * $kohm}]
    [$tech findLayer $cut] setResistance $ohms
    puts [format "extract: %s %.1f ohm a cut" $cut $ohms]
  }
}
close $channel

# ASAP7 has one set of rules, so one extraction serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
