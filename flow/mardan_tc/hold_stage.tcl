# The top's hold stage, after the global route stage (global_route.tcl): the repaired database is
# routed globally again for its parasitics and the input ports get their delay chains
# (port_hold.tcl). The register paths' hold repair and the route for the detailed router follow
# in a session of their own (hold_route.tcl): in this one, after the chains, repair_timing
# stopped with EST-0104 (inconsistent parasitics state) even after a whole new route and
# estimate (trials on run 035's database). Edits and placement stay outside incremental routes,
# since an incremental route after port_hold crashed in its first placement (run 033).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_setup.odb 5_1_grt_setup.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_before.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "hold_stage: before"
report_tns
report_wns
report_worst_slack -min

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {![info exists ::env(TOP_GRT_HOLD)] || $::env(TOP_GRT_HOLD)} {
  source $::env(PROJECT_FLOW)/mardan_tc/port_hold.tcl
  port_hold
}
detailed_placement
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_hold_ports.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_hold_ports.sdc
