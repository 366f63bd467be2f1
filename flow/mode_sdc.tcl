# Constraints of one mode for the hand-off, written from the mode's own SDC on the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The flow leaves scan_en free in the functional constraints, so that its own hold and that of the shift
# paths are repaired. The hand-off's functional mode holds it at 0, as sign-off does, and its shift
# mode times it at 10 ns.
unset -nocomplain ::env(DCOH_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
