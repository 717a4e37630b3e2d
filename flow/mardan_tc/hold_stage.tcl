# The top's hold stage, after the global route stage (global_route.tcl): the repaired database is
# routed globally again for its parasitics, the input ports get their delay chains
# (port_hold.tcl), and the whole route is made again for the detailed router. Edits and
# placement stay outside incremental routes, since an incremental route after port_hold crashed
# in its first placement (run 033).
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
# the registers' hold repair, without the AXI paths, whose generated clock the flow reads with
# mixed corners; not yet run at the top
if {[info exists ::env(TOP_GRT_HOLD_REPAIR)] && $::env(TOP_GRT_HOLD_REPAIR)} {
  set_false_path -hold -from [get_clocks axi_clk]
  set_false_path -hold -to [get_clocks axi_clk]
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 10 -skip_buffer_removal -verbose
  unset_path_exceptions -hold -from [get_clocks axi_clk]
  unset_path_exceptions -hold -to [get_clocks axi_clk]
}
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "hold_stage: after"
report_tns
report_wns
report_worst_slack -min
puts "hold_stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
