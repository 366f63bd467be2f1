# Synthesis of the dcoh netlist for layout

set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# standard cells at the slow corner, LVT first, then SLVT, macros last
foreach vt {L SL} {
  foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SEQ_${vt}VT SIMPLE_${vt}VT} {
    set group [subst $group]
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_*.lib*] 0]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Flops without a scan twin, scan flops and clock gates stay out of the netlist. Scan flops go in after
# the floorplan, and clock gates come only from the clock-gate wrapper.
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, each with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart for the count, and cells keep their unit's path in the flat netlist
set_keep_hierarchy -all -across -min_size 0

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  file delete -force $::env(SYNTH_STAGES)
  set stages [list -stages $::env(SYNTH_STAGES)]
}

# Under a goal of area a missed clock costs less, and a balanced build is made too and kept if it is
# smaller. An aim below 1 builds for that share of each period, which keeps a margin on every path.
set goal balanced
if {[info exists ::env(SYNTH_GOAL)]} {
  set goal $::env(SYNTH_GOAL)
}
if {[info exists ::env(SYNTH_AIM)]} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}
synthesize -effort $::env(SYNTH_EFFORT) -goal $goal {*}$stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
write_netlist -flat -paths $out
