# The top's clock rebalance as a stage of its own between the tree and the global route stage:
# the tree's database is routed globally for its parasitics, balanced (clock_rebalance.tcl) and
# written out, and global_route.tcl starts again from it. In one session with the repairs, the
# incremental route after the rebalance's removed buffers crashed, and a second whole route left
# the parasitics in a state that repair_design refused (EST-0104, run 033).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "rebalance_stage: before"
report_tns
report_wns
report_worst_slack -min

source $::env(PROJECT_FLOW)/mardan_tc/clock_rebalance.tcl
clock_rebalance
detailed_placement
check_placement -verbose
puts "rebalance_stage: after"
report_tns
report_wns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_2_rebalance.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_rebalance.sdc
