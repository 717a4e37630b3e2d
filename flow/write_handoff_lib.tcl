source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# func constraints without the driving cell, which write_timing_model would count into every arc
set ::env(TIMING_VIEWS) 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# CORNERS names one corner, because with several loaded the fast model gets the slow clock-to-output
write_timing_model $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
