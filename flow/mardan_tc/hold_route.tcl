# The top's hold repair of the register paths and its last global route, in a session of its own
# after the port chains (hold_stage.tcl). AXI paths are left out of the repair, since with both
# corners loaded the flow reads axi_clk's generated latency with mixed corners (-349 ps between
# axi_clk and core_clk registers where sign-off read +26 ps, run 027). TOP_GRT_HOLD_REPAIR = 0
# leaves the registers' hold unrepaired, as the flow did up to run 035.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold_ports.odb 5_1_hold_ports.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

if {[info exists ::env(TOP_GRT_HOLD_REPAIR)] && $::env(TOP_GRT_HOLD_REPAIR)} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  puts "hold_route: before repair"
  report_tns
  report_wns
  report_worst_slack -min
  set_false_path -hold -from [get_clocks axi_clk]
  set_false_path -hold -to [get_clocks axi_clk]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
  unset_path_exceptions -hold -from [get_clocks axi_clk]
  unset_path_exceptions -hold -to [get_clocks axi_clk]
  detailed_placement
  check_placement -verbose
  global_connect
}

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "hold_route: after"
report_tns
report_wns
report_worst_slack -min
puts "hold_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
