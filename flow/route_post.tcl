# after the stage's detailed route
source [file join [file dirname [info script]] route_clean.tcl]
route_until_clean $::env(REPORTS_DIR)/5_route_drc.rpt $::all_args route
