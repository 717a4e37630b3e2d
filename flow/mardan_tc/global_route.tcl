# The top's global route, in place of the flow's stage. The flow's stage ends with an incremental
# route for power recovery that refuses congestion (GRT-0116) even when the main route is allowed
# to end congested, and it stopped there after 42 minutes with 822 overflowed resources left
# (run 026). This stage keeps the flow's order without that step, and the detailed router takes
# the congestion that is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
