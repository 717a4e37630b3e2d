# eco.tcl sources this in its own session; run alone, it starts from eco.tcl's checkpoint
if {![info exists ::eco_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design eco_grt.odb eco_grt.sdc
}

set route_args [list -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
